#!/usr/bin/env bash
# Runs the budget check of the lane against the top level with copies of the lane's budgets:
# widened to a microsecond, where no lane pin may fail; cut to nothing (0 ps for input and
# output), where pins of all four lanes must fail; an SDC at odds with the lane's configuration,
# where the check must stop as unable to run; and the pins under the default entry cut to
# nothing while the named groups are widened, where only the default group's inputs may fail.
set -euo pipefail
cd "$(dirname "$0")/.."
top=${1:-build/x4/top/flow/final.v}
lane_lib=${2:-build/x4/lane/views/sova_lane_ss.lib}
lane_report=${3:-build/signoff/sova_lane/report.json}
top_spef=${4:-build/x4/top/flow/8_eco.spef}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

budget() {
  local name=$1 input=$2 output=$3 sdc_output=$4
  sed -E "s/^(input_ns = \[)[^]]*\]/\1$input]/; s/^(output_ns = \[)[^]]*\]/\1$output]/" signoff/sova_lane.toml > "$work/$name.toml"
  python3 - constraints/sova_lane/func.sdc "$work/$name.sdc" "$input" "$sdc_output" <<'PYTHON'
import re
import sys

source, target, input_ns, output_ns = sys.argv[1:]
ps = {"input": [1000 * float(value) for value in input_ns.split(",")],
      "output": [1000 * float(value) for value in output_ns.split(",")]}
text = open(source).read()
text = re.sub(r"^(set_(input|output)_delay\b.*?-(min|max)\s+)([-0-9.]+)",
              lambda match: f"{match.group(1)}{ps[match.group(2)][0 if match.group(3) == 'min' else 1]:.0f}",
              text, flags=re.M)
open(target, "w").write(text)
PYTHON
}

budget wide "-1000.0, 1000.0" "-1000.0, 1000.0" "-1000.0, 1000.0"
budget none "0.0, 0.0" "0.0, 0.0" "0.0, 0.0"
budget apart "0.0, 0.4" "0.0, 0.4" "0.0, 0.3"
python3 - signoff/sova_lane.toml constraints/sova_lane/func.sdc "$work/group.toml" "$work/group.sdc" <<'PYTHON'
import re
import sys

config, sdc, config_out, sdc_out = sys.argv[1:]
blocks = open(config).read().split("[[timing.port]]")
for index, block in enumerate(blocks[1:], 1):
    if '"func"' not in block:
        continue
    value = "0.0, 0.0" if 'name = "*"' in block else "-1.0, 1.0"
    blocks[index] = re.sub(r"^((input|output)_ns = \[)[^]]*\]", rf"\g<1>{value}]", block, flags=re.M)
open(config_out, "w").write("[[timing.port]]".join(blocks))
lines = []
for line in open(sdc).read().splitlines():
    match = re.match(r"(set_(input|output)_delay \S+ -(min|max) )([-0-9.]+)( \[get_ports \{([^}]*)\}\])$", line)
    if match:
        default = match.group(6).split()[0] in ("feed_valid", "rst_n")
        value = 0 if default else (-1000 if match.group(3) == "min" else 1000)
        line = f"{match.group(1)}{value}{match.group(5)}"
    lines.append(line)
open(sdc_out, "w").write("\n".join(lines) + "\n")
PYTHON

check() {
  python3 checks/budgets.py --corner ss --top-netlist "$top" --top-spef "$top_spef" --lane-lib "$lane_lib" \
    --lane-report "$lane_report" --lane-config "$work/$1.toml" --lane-sdc "$work/$1.sdc" --out "$work/$1" > "$work/$1.log"
}

wide=0
none=0
apart=0
group=0
check wide || wide=$?
check none || none=$?
check apart || apart=$?
check group || group=$?
grep -E "^budgets SS" "$work"/*.log

wide_pins=$(grep -cE "^FAIL g_lane.* (input|output) (max|min) " "$work/wide.log" || true)
cut_lanes=$(grep -oE "^FAIL g_lane\[[0-9]\]" "$work/none.log" | sort -u | wc -l)
group_pins=$(grep -cE "^FAIL g_lane.*/(feed_valid|feed_kind|feed_index|feed_first|rst_n)\S* input max " "$work/group.log" || true)
other_pins=$(grep -E "^FAIL g_lane" "$work/group.log" | grep -vcE "/(feed_valid|feed_kind|feed_index|feed_first|rst_n)" || true)
if [ "$wide" -eq 2 ] || [ "$wide_pins" -ne 0 ] || [ "$none" -ne 1 ] || [ "$cut_lanes" -ne 4 ] || [ "$apart" -ne 2 ] ||
   [ "$group" -ne 1 ] || [ "$group_pins" -eq 0 ] || [ "$other_pins" -ne 0 ]; then
  echo "x4_budgets_fails: expected no pin fault with wide budgets (exit $wide, $wide_pins faults), faults on all" \
    "four lanes with none (exit $none, $cut_lanes lanes), no run with an SDC at odds (exit $apart), and faults at" \
    "the default group's pins alone with it cut (exit $group, $group_pins in that group and $other_pins other faults)"
  exit 1
fi
echo "x4_budgets_fails: the check found no pin over wide budgets, failed all four lanes against none," \
  "stopped on an SDC at odds with the configuration, and failed the default group's pins alone with it cut"
