#!/usr/bin/env bash
# Turns RVT cells of a netlist copy into their SLVT twins, once to just under the 32% limit and
# once to just over it, and expects the share check to pass the first and fail the second.
set -euo pipefail
cd "$(dirname "$0")/.."
netlist=${1:-build/checks/4_place.v}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

python3 - "$netlist" "$work" <<'PYTHON'
import re
import sys

source, work = sys.argv[1:]
text = open(source).read()
instance = re.compile(r"^ (\w+)_ASAP7_75t_([RL]) ", re.M)
cells = [match for match in instance.finditer(text) if not re.match(r"(TAPCELL|FILLER|DECAP)", match.group(1))]
rvt = [match for match in cells if match.group(2) == "R"]
for name, share in (("under", 0.315), ("over", 0.325)):
    wanted = int(share * len(cells))
    if wanted > len(rvt):
        sys.exit(f"slvt_share_fails: only {len(rvt)} RVT cells in {source}")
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
python3 checks/slvt_share.py "$work/under.v" || under=$?
python3 checks/slvt_share.py "$work/over.v" || over=$?
if [ "$under" -ne 0 ] || [ "$over" -eq 0 ]; then
  echo "slvt_share_fails: the check does not split the two netlists at the limit (exit $under and $over)"
  exit 1
fi
echo "slvt_share_fails: the check passed 31.5% SLVT and failed 32.5% as it should"
