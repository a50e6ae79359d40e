#!/usr/bin/env bash
# Damages copies of the top level's drop files three times and expects the check of the drop
# across the levels to fail on each: lane 2's supply pins sunk by 3% of the supply, which takes its
# sum past 3%; lane 1's ground pins taken out; and lane 3's power taken out of the analysis's list,
# which then no longer adds up to the power that its log reports. The check must stop as unable to
# run on the last two.
set -euo pipefail
cd "$(dirname "$0")/.."
top=${1:-build/signoff/hurley_sova_x4}
lane=${2:-build/signoff/sova_lane}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

for name in sunk open idle; do
  mkdir -p "$work/$name/ir"
  cp "$top/report.json" "$work/$name/"
  cp "$top"/ir/*.log "$top"/ir/*.voltage.csv "$work/$name/ir/"
  cp "$top"/ir/*.tcl "$work/$name/ir/"
done
python3 - "$work" <<'PYTHON'
import re
import sys
from pathlib import Path

work = Path(sys.argv[1])
supply = float(re.search(r"^Supply voltage\s*:\s*(\S+) V", (work / "sunk/ir/VDD.log").read_text(), re.M).group(1))
lines = (work / "sunk/ir/VDD.voltage.csv").read_text().splitlines()
sunk = 0
for index, line in enumerate(lines):
    fields = line.split(",")
    if fields[0].replace("\\", "") == "g_lane[2].u_lane":
        fields[-1] = f"{float(fields[-1]) - 0.03 * supply:.6f}"
        lines[index] = ",".join(fields)
        sunk += 1
(work / "sunk/ir/VDD.voltage.csv").write_text("\n".join(lines) + "\n")
lines = (work / "open/ir/VSS.voltage.csv").read_text().splitlines()
kept = [line for line in lines if line.split(",")[0].replace("\\", "") != "g_lane[1].u_lane"]
(work / "open/ir/VSS.voltage.csv").write_text("\n".join(kept) + "\n")
script = work / "idle/ir/VDD.tcl"
text = script.read_text()
idle = re.sub(r'("g_lane\\\[3\\\]\.u_lane" )"[^"]*"', r'\1"0.0"', text)
script.write_text(idle)
if not sunk or len(kept) == len(lines) or idle == text:
    sys.exit("x4_ir_levels_fails: no pins of lanes 1 and 2 or no power of lane 3 in the top level's drop files")
PYTHON

sunk=0
open=0
idle=0
python3 checks/ir_levels.py --top-dir "$work/sunk" --lane-dir "$lane" > "$work/sunk.log" || sunk=$?
python3 checks/ir_levels.py --top-dir "$work/open" --lane-dir "$lane" > "$work/open.log" || open=$?
python3 checks/ir_levels.py --top-dir "$work/idle" --lane-dir "$lane" > "$work/idle.log" || idle=$?
grep -hE "^(FAIL|ir levels)" "$work"/*.log
if [ "$sunk" -ne 1 ] || ! grep -q "^FAIL lane 2 VDD" "$work/sunk.log" || [ "$open" -ne 2 ] || [ "$idle" -ne 2 ]; then
  echo "x4_ir_levels_fails: expected a failure at lane 2's supply and stops without lane 1's ground pins" \
    "and without lane 3's power (exit $sunk, $open and $idle)"
  exit 1
fi
echo "x4_ir_levels_fails: the check failed lane 2's sunk supply pins and stopped without lane 1's ground pins" \
  "and without lane 3's power"
