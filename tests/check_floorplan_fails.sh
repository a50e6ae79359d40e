#!/usr/bin/env bash
# Damages a copy of the placed DEF in three ways and expects the floorplan check to fail on
# each: a bank turned away from its channel, a verdict pin moved to the north edge, and one
# scan link cut.
set -euo pipefail
cd "$(dirname "$0")/.."
def=${1:-build/flow/4_place.def}
setup_dir=${SETUP_DIR:-build/setup}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

python3 - "$def" "$work/damaged.def" <<'PYTHON'
import re
import sys

source, target = sys.argv[1:]
lines = open(source).read().split("\n")
section = None
turned = moved = cut = False
pin_at = {}
for index, line in enumerate(lines):
    word = line.split()[0] if line.split() else ""
    if word in ("COMPONENTS", "PINS", "NETS"):
        section = word
    elif word == "END":
        section = None
    if section == "COMPONENTS" and not turned and " fakeram7_128x64 " in line and line.rstrip().endswith("FN ;"):
        lines[index] = line.rstrip()[:-4] + "N ;"
        turned = True
    if section == "PINS":
        match = re.match(r"\s*- (\S+) ", line)
        if match:
            current = match.group(1)
        if "+ PLACED" in line and current in ("vrd_valid", "smp_ready"):
            pin_at[current] = index
    if section == "NETS" and not cut and re.search(r"\( \S+ SI \)", line):
        lines[index] = re.sub(r" \( \S+ SI \)", "", line, count=1)
        cut = True
if len(pin_at) == 2:
    first, second = pin_at["vrd_valid"], pin_at["smp_ready"]
    lines[first], lines[second] = lines[second], lines[first]
    moved = True
if not (turned and moved and cut):
    sys.exit(f"check_floorplan_fails: could not damage {source} (bank {turned}, pin {moved}, scan {cut})")
open(target, "w").write("\n".join(lines))
PYTHON

status=0
SETUP_DIR=$setup_dir DEF=$work/damaged.def QT_QPA_PLATFORM=offscreen \
  openroad -no_splash -exit checks/floorplan_check.tcl > "$work/check.log" 2>&1 || status=$?
grep -E "^(PASS|FAIL)" "$work/check.log"

missing=""
for item in orientation pins scan; do
  grep -qE "^FAIL +$item " "$work/check.log" || missing="$missing $item"
done
if [ "$status" -eq 0 ] || [ -n "$missing" ]; then
  echo "check_floorplan_fails: the check passed a damaged layout (exit $status, not failed:$missing)"
  exit 1
fi
echo "check_floorplan_fails: the check failed the damaged layout as it should"
