#!/usr/bin/env bash
# Crosses the data of two flops in copies of both levels' netlists (the lane's dec_bit[0] takes
# dec_bit[1]'s data, and the top's verdict bit 0 takes bit 1's) and expects the equivalence
# check of each level to fail on its copy.
set -euo pipefail
cd "$(dirname "$0")/.."
lane=${1:-build/x4/lane/flow/final.v}
top=${2:-build/x4/top/flow/final.v}
lane_dir=${3:-build/x4/lane}
top_dir=${4:-build/x4/top}
work=build/x4/checks/equivalence_fails
rm -rf "$work"
mkdir -p "$work"

python3 - "$lane" "$work/lane.v" 'dec_bit[%d]$' "$top" "$work/top.v" 'u_grading.u_verdict_queue.out_data[%d]$' <<'PYTHON'
import re
import sys

for source, target, register in (sys.argv[1:4], sys.argv[4:7]):
    text = open(source).read()
    cells = {}
    for bit in (0, 1):
        name = re.escape("\\" + register % bit)
        cells[bit] = re.search(name + r"\S*\s+\((.*?)\);", text, re.S)
        if not cells[bit]:
            sys.exit(f"x4_equivalence_fails: no {register % bit} in {source}")
    data = re.search(r"\.D\(([^)]*)\)", cells[1].group(1)).group(1)
    body = re.sub(r"\.D\([^)]*\)", f".D({data})", cells[0].group(1), count=1)
    text = text[:cells[0].start(1)] + body + text[cells[0].end(1):]
    open(target, "w").write(text)
PYTHON

status=0
make --no-print-directory -s x4-check-equivalence X4_LANE_NETLIST="$work/lane.v" X4_TOP_NETLIST="$work/top.v" \
  X4_LANE_DIR="$lane_dir" X4_TOP_DIR="$top_dir" X4_CHECK_DIR="$work/out" > "$work/check.log" 2>&1 || status=$?
grep -E "^(==|equivalence:|x4 equivalence)" "$work/check.log"
if [ "$status" -eq 0 ] || [ "$(grep -c "^equivalence: FAIL (exit 1 " "$work/check.log")" -ne 2 ]; then
  echo "x4_equivalence_fails: the check did not fail both levels' crossed flops (exit $status)"
  exit 1
fi
echo "x4_equivalence_fails: the check failed the crossed flops of both levels as it should"
