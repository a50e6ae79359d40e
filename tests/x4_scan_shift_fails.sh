#!/usr/bin/env bash
# Damages copies of both levels' netlists and expects the scan shift check of the linked netlist
# to fail on both: one link cut inside the lane (a flop's scan input left open, so the same chain
# breaks in all four instances), and lane 1's two lowest scan inputs crossed in the top level, so
# that its first chain ends at the next chain's scan output.
set -euo pipefail
cd "$(dirname "$0")/.."
top=${1:-build/x4/top/flow/final.v}
lane=${2:-build/x4/lane/flow/final.v}
top_chains=${3:-build/x4/top/flow/reports/scan_chains.txt}
lane_chains=${4:-build/x4/lane/flow/reports/scan_chains.txt}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

python3 - "$top" "$lane" "$work" <<'PYTHON'
import re
import sys

sys.path.insert(0, "checks")
from netlist import Netlist
from scan_shift import trace

top, lane, work = sys.argv[1:]
flops = trace(Netlist(lane), 3)[0]
if len(flops) < 2:
    sys.exit(f"x4_scan_shift_fails: lane chain 3 has {len(flops)} flops in {lane}")
cut = flops[len(flops) // 2]
text = open(lane).read()
spelled = cut if re.fullmatch(r"[A-Za-z_][\w$]*", cut) else "\\" + cut + " "
start = re.search(re.escape(spelled) + r"\s*\(", text).start()
end = text.index(";", start)
damaged, count = re.subn(r"\.SI\(.*?\)", ".SI()", text[start:end])
if count != 1:
    sys.exit(f"x4_scan_shift_fails: could not cut {cut}")
open(f"{work}/lane.v", "w").write(text[:start] + damaged + text[end:])

text = open(top).read()
instance = re.search(r"\\g_lane\[1\]\.u_lane\s+\((.*?)\);", text, re.S)
pin = re.search(r"\.scan_in\(\{(.*?)\}\)", instance.group(1), re.S) if instance else None
if not pin:
    sys.exit(f"x4_scan_shift_fails: no scan_in concatenation on g_lane[1].u_lane in {top}")
bits = [bit.strip() for bit in pin.group(1).split(",")]
bits[-1], bits[-2] = bits[-2], bits[-1]
start = instance.start(1) + pin.start(1)
text = text[:start] + ", ".join(bits) + text[instance.start(1) + pin.end(1):]
open(f"{work}/top.v", "w").write(text)
print(f"cut lane chain 3 at {cut}; crossed the two lowest scan inputs of g_lane[1].u_lane")
PYTHON

status=0
make --no-print-directory -s x4-check-scan-shift X4_TOP_NETLIST="$work/top.v" X4_LANE_NETLIST="$work/lane.v" \
  X4_TOP_CHAINS="$top_chains" X4_LANE_CHAINS="$lane_chains" X4_CHECK_DIR="$work/out" > "$work/check.log" 2>&1 || status=$?
grep -E "^(FAIL|scan shift:)" "$work/check.log" | head -12

missing=""
[ "$(grep -cE "^FAIL chain (19|31|43|55) is broken: in g_lane\[[0-3]\]\.u_lane chain 3: open" "$work/check.log")" -eq 4 ] \
  || missing="$missing cut"
grep -qE "^FAIL chain 28 is broken: ends at scan_out\[29\]" "$work/check.log" || missing="$missing crossed"
if [ "$status" -eq 0 ] || [ -n "$missing" ]; then
  echo "x4_scan_shift_fails: the check passed a damaged netlist (exit $status, not failed:$missing)"
  exit 1
fi
echo "x4_scan_shift_fails: the check failed the damaged netlists as it should"
