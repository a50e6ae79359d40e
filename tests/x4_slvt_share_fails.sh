#!/usr/bin/env bash
# Turns RVT cells of a copy of the lane's netlist into their SLVT twins, once so that all cells
# of both levels, with the lane counted for each of its four instances, come to just under the
# 32% limit and once to just over it. The check must pass the first and fail the second, and
# must fail when the lane's netlist is missing.
set -euo pipefail
cd "$(dirname "$0")/.."
top=${1:-build/x4/top/flow/final.v}
lane=${2:-build/x4/lane/flow/final.v}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

python3 - "$top" "$lane" "$work" <<'PYTHON'
import re
import sys

top, lane, work = sys.argv[1:]
instance = re.compile(r"^\s*(\w+)_ASAP7_75t_([RL]|SL) ", re.M)


def cells(text):
    return [match for match in instance.finditer(text) if not re.match(r"(TAPCELL|FILLER|DECAP)", match.group(1))]


top_cells = len(cells(open(top).read()))
placed = len(re.findall(r"^\s*sova_lane\s", open(top).read(), re.M))
text = open(lane).read()
lane_cells = cells(text)
rvt = [match for match in lane_cells if match.group(2) == "R"]
if placed != 4:
    sys.exit(f"x4_slvt_share_fails: {top} places {placed} lanes, not 4")
for name, share in (("under", 0.315), ("over", 0.325)):
    wanted = int(share * (top_cells + placed * len(lane_cells)) / placed) + (1 if name == "over" else 0)
    if wanted > len(rvt):
        sys.exit(f"x4_slvt_share_fails: only {len(rvt)} RVT cells in {lane}")
    pieces = []
    last = 0
    for match in rvt[:wanted]:
        pieces.append(text[last:match.start(2)] + "SL")
        last = match.end(2)
    pieces.append(text[last:])
    open(f"{work}/{name}.v", "w").write("".join(pieces))
PYTHON

under=0
over=0
missing=0
python3 checks/slvt_share.py "$top" "$work/under.v" || under=$?
python3 checks/slvt_share.py "$top" "$work/over.v" || over=$?
python3 checks/slvt_share.py "$top" > "$work/missing.log" || missing=$?
cat "$work/missing.log"
if [ "$under" -ne 0 ] || [ "$over" -eq 0 ] || [ "$missing" -eq 0 ]; then
  echo "x4_slvt_share_fails: the check does not split the two netlists at the limit, or passed without the lane" \
    "(exit $under, $over and $missing)"
  exit 1
fi
echo "x4_slvt_share_fails: the check passed 31.5% SLVT over both levels, failed 32.5%, and failed without the lane's netlist"
