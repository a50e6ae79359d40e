#!/usr/bin/env bash
# Runs flat timing of the functional mode at SS four times: without the lane's netlist, where it
# must stop; with a lane report that lacks its slack, where the agreement must fail as unjudged;
# with a lane report that gives the flat worst slack inside the lanes, where the lane's setup
# must agree; and with that report moved by 20 ps, where it must not. A fourth argument of none
# times without parasitics.
set -euo pipefail
cd "$(dirname "$0")/.."
top=${1:-build/x4/top/flow/final.v}
lane=${2:-build/x4/lane/flow/final.v}
top_spef=${3:-build/x4/top/flow/8_eco.spef}
lane_spef=${4:-build/x4/lane/flow/8_eco.spef}
setup_dir=${SETUP_DIR:-build/setup}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

session() {
  local name=$1 lane_netlist=$2 report=$3
  SETUP_DIR=$setup_dir MODE=func CORNER=ss MODE_SDC=constraints/func.sdc TOP_NETLIST=$top LANE_NETLIST=$lane_netlist \
    TOP_SPEF=$top_spef LANE_SPEF=$lane_spef PARASITICS=$([ "$lane_spef" = none ] && echo none || true) \
    LANE_REPORT=$report TOP_REPORT=$work/none.json OUT=$work/$name \
    sta -no_splash -threads 4 -exit checks/flat_timing.tcl > "$work/$name.log" 2>&1
}

# a lane report with the flat figure and its path, moved by some ps
report() {
  python3 - "$work/unjudged.txt" "$work/$1.json" "$2" <<'PYTHON'
import json
import re
import sys

summary, target, moved = sys.argv[1:]
found = re.search(r"^\S+\s+inside lanes setup\s+([-0-9.]+) ps, g_lane\[\d\]\.u_lane/(\S+) to g_lane\[\d\]\.u_lane/(\S+)$",
                  open(summary).read(), re.M)
if not found:
    sys.exit("x4_flat_timing_fails: no worst setup path inside the lanes in the first session")
slack = (float(found.group(1)) + float(moved)) / 1000.0
json.dump({"figures": {"setup_slack_func_SS_ns": slack},
           "checks": {"slack": {"items": [{"name": "setup/func/SS",
                                            "text": f"{slack} ns (at least 0), {found.group(2)} to {found.group(3)}"}]}}},
          open(target, "w"))
PYTHON
}

missing=0
unjudged=0
agreed=0
moved=0
session missing "$work/no_lane.v" "$work/none.json" || missing=$?
echo '{"figures": {}}' > "$work/empty.json"
session unjudged "$lane" "$work/empty.json" || unjudged=$?
report same 0
report moved 20
session agreed "$lane" "$work/same.json" || agreed=$?
session moved "$lane" "$work/moved.json" || moved=$?
grep -hE "^(FAIL|PASS) +(inputs|lane agrees setup)" "$work"/*.log

faults=""
grep -qE "^FAIL +inputs +missing LANE_NETLIST" "$work/missing.log" || faults="$faults missing"
grep -qE "^FAIL +lane agrees setup +can't judge" "$work/unjudged.log" || faults="$faults unjudged"
grep -qE "^PASS +lane agrees setup" "$work/agreed.log" || faults="$faults agreed"
grep -qE "^FAIL +lane agrees setup" "$work/moved.log" || faults="$faults moved"
if [ "$missing" -eq 0 ] || [ "$unjudged" -eq 0 ] || [ "$moved" -eq 0 ] || [ -n "$faults" ]; then
  echo "x4_flat_timing_fails: expected a stop, an unjudged and a moved failure and one agreement (exits $missing," \
    "$unjudged, $agreed, $moved; wrong:$faults)"
  exit 1
fi
echo "x4_flat_timing_fails: the check stopped without the lane's netlist, failed an unjudged and a moved lane" \
  "report, and agreed with a report of the flat figure"
