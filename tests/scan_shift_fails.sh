#!/usr/bin/env bash
# Damages a copy of a netlist on two chains and expects the scan shift check to fail on both: one
# link cut (a flop's scan input left open) and one link doubled (a flop's scan input moved to the
# net that already feeds the flop before it, so that flop drops out of its chain).
set -euo pipefail
cd "$(dirname "$0")/.."
netlist=${1:-build/checks/4_place.v}
chains=${2:-build/flow/reports/scan_chains.txt}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

python3 - "$netlist" "$work/damaged.v" <<'PYTHON'
import re
import sys

sys.path.insert(0, "checks")
from netlist import Netlist
from scan_shift import trace

source, target = sys.argv[1:]
netlist = Netlist(source)
cut = trace(netlist, 5)[0][100]
before, doubled = trace(netlist, 40)[0][100:102]
text = open(source).read()


def statement(name):
    spelled = name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else "\\" + name + " "
    start = re.search(re.escape(spelled) + r"\s*\(", text).start()
    return start, text.index(";", start)


def scan_input(name):
    start, end = statement(name)
    return re.search(r"\.SI\((.*?)\)", text[start:end]).group(1)


for name, net in ((cut, ""), (doubled, scan_input(before))):
    start, end = statement(name)
    damaged, count = re.subn(r"\.SI\(.*?\)", f".SI({net})", text[start:end])
    if count != 1:
        sys.exit(f"scan_shift_fails: could not damage {name}")
    text = text[:start] + damaged + text[end:]
open(target, "w").write(text)
print("cut chain 5 before its flop 101, doubled the link into flop 101 of chain 40")
PYTHON

status=0
make --no-print-directory -s -f tools/checks.mk check-scan-shift CHECK_NETLIST="$work/damaged.v" \
  SCAN_CHAINS="$chains" CHECK_DIR="$work/out" > "$work/check.log" 2>&1 || status=$?
grep -E "^(FAIL|scan shift:)" "$work/check.log"

missing=""
grep -qE "^FAIL chain [0-9]+ is broken: open" "$work/check.log" || missing="$missing cut"
grep -qE "^FAIL chain [0-9]+ shifts through [0-9]+ flops" "$work/check.log" || missing="$missing doubled"
if [ "$status" -eq 0 ] || [ -n "$missing" ]; then
  echo "scan_shift_fails: the check passed a damaged netlist (exit $status, not failed:$missing)"
  exit 1
fi
echo "scan_shift_fails: the check failed the damaged netlist as it should"
