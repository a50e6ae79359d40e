#!/usr/bin/env bash
# Feeds the ECO's first proof a netlist copy in which bit 0 of the first-error output register
# takes bit 1's data, and expects it to fail.
set -euo pipefail
cd "$(dirname "$0")/.."
netlist=${1:-build/eco/netlist/hurley_sova.v}
work=build/eco/checks/eq_fails
rm -rf "$work"
mkdir -p "$work"

python3 - "$netlist" "$work/damaged.v" <<'PYTHON'
import re
import sys

source, target = sys.argv[1:]
text = open(source).read()
data = {}
for bit in (0, 1):
    cell = re.search(r"\\u_grading\.u_verdict_queue\.out_first\[%d\]\$_DFFE_PP_\s+\((.*?)\);" % bit, text, re.S)
    if not cell:
        sys.exit(f"eco_equivalence_fails: no out_first[{bit}] in {source}")
    data[bit] = re.search(r"\.D\(([^)]*)\)", cell.group(1)).group(1)
cell = re.search(r"(\\u_grading\.u_verdict_queue\.out_first\[0\]\$_DFFE_PP_\s+\(.*?)\.D\([^)]*\)", text, re.S)
text = text[:cell.start()] + cell.group(1) + f".D({data[1]})" + text[cell.end():]
open(target, "w").write(text)
PYTHON

status=0
make --no-print-directory -s eco-check-equivalence ECO_NETLIST="$work/damaged.v" > "$work/check.log" 2>&1 || status=$?
grep -E "^equivalence( verdict)?" "$work/check.log" | cut -c1-200
if [ "$status" -eq 0 ] || ! grep -q "^equivalence: FAIL (netlist against synthesis, exit 1 " "$work/check.log"; then
  echo "eco_equivalence_fails: the proof did not find the crossed data of out_first[0] (exit $status)"
  exit 1
fi
echo "eco_equivalence_fails: PASS"
