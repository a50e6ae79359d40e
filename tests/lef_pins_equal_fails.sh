#!/usr/bin/env bash
# Feeds the pin comparison a copy of the abstract with one pin shape moved by one track and one
# with a pin taken out, and expects it to fail both. The abstract against itself must pass.
set -euo pipefail
cd "$(dirname "$0")/.."
lef=${1:-build/views/hurley_sova.lef}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

python3 - "$lef" "$work" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
pin = re.search(r"^  PIN vrd_valid\n.*?^  END vrd_valid\n", text, re.M | re.S)
if not pin:
    sys.exit("lef_pins_equal_fails: no PIN vrd_valid in the LEF")
open(f"{sys.argv[2]}/short.lef", "w").write(text[:pin.start()] + text[pin.end():])
block = pin.group(0)
rect = re.search(r"RECT\s+([\d.]+)", block)
moved = block[:rect.start(1)] + f"{float(rect.group(1)) + 0.048:.3f}" + block[rect.end(1):]
open(f"{sys.argv[2]}/moved.lef", "w").write(text[:pin.start()] + moved + text[pin.end():])
PYTHON

same=0
short=0
moved=0
python3 checks/lef_pins_equal.py "$lef" "$lef" || same=$?
python3 checks/lef_pins_equal.py "$lef" "$work/short.lef" || short=$?
python3 checks/lef_pins_equal.py "$lef" "$work/moved.lef" || moved=$?
if [ "$same" -ne 0 ] || [ "$short" -eq 0 ] || [ "$moved" -eq 0 ]; then
  echo "lef_pins_equal_fails: the check did not pass the abstract and fail both copies (exit $same, $short and $moved)"
  exit 1
fi
echo "lef_pins_equal_fails: PASS"
