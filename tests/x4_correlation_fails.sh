#!/usr/bin/env bash
# Runs the correlation check of one level (sova_lane or hurley_sova_x4) on its flow and sign-off
# folders with four pending lists: the level's own rows for what it misses, which must pass; the
# same rows without the level's name, which must fail wherever a target is missed; a row of the
# level for a WNS target that a copy of the flow meets, which must fail; and the pending list as
# it stands with report.json's worst setup slack moved by 5 ps, which must stop as unable to run.
set -euo pipefail
cd "$(dirname "$0")/.."
level=${1:-sova_lane}
flow=${2:-build/x4/lane/flow}
signoff=${3:-build/signoff/sova_lane}
setup=${4:-build/setup/setup.mk}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

check() {
  local flow_dir=$1 signoff_dir=$2 pending=$3 report=$4
  python3 flow/correlate.py --level "$level" --flow-dir "$flow_dir" --signoff-dir "$signoff_dir" --setup "$setup" \
    --pending "$pending" --estimate "$flow/6_grt_ss.spef" --report "$report" > "$report.log"
}

# the level's misses, from a run with no pending row
: > "$work/empty"
first=0
check "$flow" "$signoff" "$work/empty" "$work/first.txt" || first=$?
if [ "$first" -eq 2 ]; then
  tail -n 1 "$work/first.txt.log"
  echo "x4_correlation_fails: the check could not run on $flow and $signoff"
  exit 1
fi
sed -n "s/^FAIL: $level\.\(correlation_[a-z]*\) missed .*/\1/p" "$work/first.txt.log" > "$work/missed"
while read -r key; do echo "$level.$key  open, with its figure in the correlation record"; done < "$work/missed" > "$work/level_rows"
while read -r key; do echo "$key  open, with its figure in the correlation record"; done < "$work/missed" > "$work/bare_rows"

# a flow folder whose global-route summary gives each clock its signed-off WNS
mkdir -p "$work/flow/reports"
ln -s "$(realpath "$flow/final.def")" "$work/flow/final.def"
python3 - "$work/first.txt" "$work/flow/reports/6_grt_summary.txt" <<'PYTHON'
import re
import sys

rows = re.findall(r"^(\w+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+", open(sys.argv[1]).read(), re.M)
if not rows:
    sys.exit("x4_correlation_fails: no WNS rows in the first report")
open(sys.argv[2], "w").write("".join(f"{clock} setup WNS {wns} ps\n" for clock, wns in rows))
PYTHON
grep -v "correlation_wns" "$work/level_rows" > "$work/met_row" || true
echo "$level.correlation_wns  open, with its figure in the correlation record" >> "$work/met_row"

# report.json with the worst setup slack 5 ps better than its setup report
mkdir -p "$work/signoff"
ln -s "$(realpath "$signoff/parasitics")" "$(realpath "$signoff/timing")" "$work/signoff/"
python3 - "$signoff/report.json" "$work/signoff/report.json" <<'PYTHON'
import json
import sys

report = json.load(open(sys.argv[1]))
report["figures"]["setup_slack_func_SS_ns"] += 0.005
json.dump(report, open(sys.argv[2], "w"))
PYTHON

listed=0
bare=0
met=0
moved=0
check "$flow" "$signoff" "$work/level_rows" "$work/listed.txt" || listed=$?
check "$flow" "$signoff" "$work/bare_rows" "$work/bare.txt" || bare=$?
check "$work/flow" "$signoff" "$work/met_row" "$work/met.txt" || met=$?
check "$flow" "$work/signoff" signoff/pending "$work/moved.txt" || moved=$?
grep -h "^FAIL: \|^correlate: " "$work"/*.txt.log | sort | uniq -c

expected_bare=$([ -s "$work/missed" ] && echo 1 || echo 0)
if [ "$listed" -ne 0 ] || [ "$bare" -ne "$expected_bare" ] || [ "$met" -ne 1 ] || [ "$moved" -ne 2 ]; then
  echo "x4_correlation_fails: expected exits 0, $expected_bare, 1 and 2, got $listed, $bare, $met and $moved"
  exit 1
fi
echo "x4_correlation_fails: $level's own rows cover its misses ($(tr '\n' ' ' < "$work/missed")), rows without its name" \
  "don't, a row of a met target fails, and a report.json at odds with its setup report stops the check"
