#!/usr/bin/env bash
# Feeds the views check two broken copies of the hand-off views and expects it to fail both: an
# abstract LEF with one pin taken out, and a fast model that is the slow one under another name
# (what a session with both corners loaded gives). The untouched views must pass.
set -euo pipefail
cd "$(dirname "$0")/.."
views=${1:-build/views}
def=${2:-build/flow/final.def}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

check() {
  python3 checks/views_check.py --netlist "$views/hurley_sova.v" --def "$def" --lef "$1" \
    --slow "$views/hurley_sova_ss.lib" --fast "$2"
}

# one pin fewer in the LEF
python3 - "$views/hurley_sova.lef" "$work/short.lef" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
pin = re.search(r"^  PIN vrd_valid\n.*?^  END vrd_valid\n", text, re.M | re.S)
if not pin:
    sys.exit("views_fails: no PIN vrd_valid in the LEF")
open(sys.argv[2], "w").write(text[:pin.start()] + text[pin.end():])
PYTHON
# the slow model standing as the fast one
cp "$views/hurley_sova_ss.lib" "$work/slow_as_fast.lib"

good=0
short=0
same=0
check "$views/hurley_sova.lef" "$views/hurley_sova_ff.lib" || good=$?
check "$work/short.lef" "$views/hurley_sova_ff.lib" || short=$?
check "$views/hurley_sova.lef" "$work/slow_as_fast.lib" || same=$?
if [ "$good" -ne 0 ] || [ "$short" -eq 0 ] || [ "$same" -eq 0 ]; then
  echo "views_fails: the check did not pass the views and fail both copies (exit $good, $short and $same)"
  exit 1
fi
echo "views_fails: the check passed the views and failed the LEF without vrd_valid and the slow model as the fast one"
