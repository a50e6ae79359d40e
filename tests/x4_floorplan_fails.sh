#!/usr/bin/env bash
# Damages copies of both levels' layouts and expects the floorplan check of each level to fail on
# every damage: in the lane, a pin moved to the west end of the north edge and one scan link cut;
# at the top, lane 2 placed unmirrored, lane 0's first scan input joined to its second chain, and
# a signal wire laid across lane 1.
set -euo pipefail
cd "$(dirname "$0")/.."
lane_def=${1:-build/x4/lane/flow/final.def}
top_def=${2:-build/x4/top/flow/final.def}
lane_views=${3:-build/x4/lane/views}
lane_settings=${LANE_SETTINGS:-flow/sova_lane/settings.tcl}
top_settings=${TOP_SETTINGS:-flow/hurley_sova_x4/settings.tcl}
setup_dir=${SETUP_DIR:-build/setup}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

python3 - "$lane_def" "$top_def" "$work" <<'PYTHON'
import re
import sys

lane_def, top_def, work = sys.argv[1:]

# lane: feed_valid to x = 1 um, and the first scan input of a flop cut
lines = open(lane_def).read().split("\n")
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", "\n".join(lines[:50])).group(1))
section = None
moved = cut = False
current = None
for index, line in enumerate(lines):
    word = line.split()[0] if line.split() else ""
    if word in ("PINS", "NETS"):
        section = word
    elif word == "END":
        section = None
    if section == "PINS":
        match = re.match(r"\s*- (\S+) ", line)
        if match:
            current = match.group(1)
        if current == "feed_valid" and not moved and re.search(r"\+ PLACED \( -?\d+ ", line):
            lines[index] = re.sub(r"\+ PLACED \( -?\d+ ", f"+ PLACED ( {units} ", line)
            moved = True
    if section == "NETS" and not cut and re.search(r"\( \S+ SI \)", line):
        lines[index] = re.sub(r" \( \S+ SI \)", "", line, count=1)
        cut = True
if not (moved and cut):
    sys.exit(f"x4_floorplan_fails: could not damage {lane_def} (pin {moved}, scan {cut})")
open(f"{work}/lane.def", "w").write("\n".join(lines))

# top: lane 2 in R0, lane 0's scan_in[0] pin on scan_in[1]'s net, and a wire across lane 1
text = open(top_def).read()
text, turned = re.subn(r"(- \\?g_lane\\?\[2\\?\]\.u_lane sova_lane \+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \) )FN( ;)",
                      r"\1N\2", text, count=1)
text, crossed = re.subn(r"(\( \\?g_lane\\?\[0\\?\]\.u_lane scan_in\\?\[)0(\\?\] \))", r"\g<1>1\2", text, count=1)
lane = re.search(r"- \\?g_lane\\?\[1\\?\]\.u_lane sova_lane \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", text)
nets = re.search(r"^NETS \d+ ;\n", text, re.M)
statement = re.compile(r"^\s*- (\S+) (.*?);", re.M | re.S).search(text, nets.end()) if nets and lane else None
if not (turned and crossed and statement):
    sys.exit(f"x4_floorplan_fails: could not damage {top_def} (orientation {turned}, scan {crossed}, wire {bool(statement)})")
x, y = int(lane.group(1)), int(lane.group(2))
wire = f"\n  + ROUTED M3 ( {x + 10 * units} {y + 10 * units} ) ( {x + 40 * units} * ) "
text = text[:statement.end(2)] + wire + text[statement.end(2):]
open(f"{work}/top.def", "w").write(text)
print(f"lane: feed_valid moved west, a scan link cut; top: lane 2 unmirrored, lane 0's scan_in[0] joined to scan_in[1], "
      f"a wire on {statement.group(1)} across lane 1")
PYTHON

environment="SETUP_DIR=$setup_dir LANE_VIEW_DIR=$lane_views LANE_LEF=$lane_views/sova_lane.lef LANE_DEF=$lane_def"
lane=0
top=0
env $environment LEVEL=lane DEF="$work/lane.def" SETTINGS="$lane_settings" QT_QPA_PLATFORM=offscreen \
  openroad -no_splash -exit checks/levels_floorplan.tcl > "$work/lane.log" 2>&1 || lane=$?
env $environment LEVEL=top DEF="$work/top.def" SETTINGS="$top_settings" QT_QPA_PLATFORM=offscreen \
  openroad -no_splash -exit checks/levels_floorplan.tcl > "$work/top.log" 2>&1 || top=$?
grep -hE "^FAIL" "$work/lane.log" "$work/top.log" | cut -c1-160

missing=""
grep -qE "^FAIL +pins .*feed_valid at x" "$work/lane.log" || missing="$missing lane-pin"
grep -qE "^FAIL +scan " "$work/lane.log" || missing="$missing lane-scan"
grep -qE "^FAIL +orientation .*lane 2 is R0" "$work/top.log" || missing="$missing top-orientation"
grep -qE "^FAIL +scan .*scan_in\[16\] reaches" "$work/top.log" || missing="$missing top-scan"
grep -qE "^FAIL +layers .*crosses lane 1" "$work/top.log" || missing="$missing top-wire"
if [ "$lane" -eq 0 ] || [ "$top" -eq 0 ] || [ -n "$missing" ]; then
  echo "x4_floorplan_fails: the check passed a damaged layout (exit $lane and $top, not failed:$missing)"
  exit 1
fi
echo "x4_floorplan_fails: the check failed both damaged layouts as it should"
