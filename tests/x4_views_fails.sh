#!/usr/bin/env bash
# Feeds the views check of the four-lane top level damaged copies of its hand-off views and
# expects it to fail each one: an abstract LEF with one pin moved by an M4 track from where the
# DEF places it, an abstract whose power pin lost its M9 shapes, and a typical model without the
# vrd_valid pin. The untouched views must pass.
# Arguments: the views folder, the top level's final DEF, its netlist and the abstract.
set -euo pipefail
cd "$(dirname "$0")/.."
views=${1:-build/x4/views}
def=${2:-build/x4/top/flow/final.def}
netlist=${3:-$views/hurley_sova.v}
abstract=${4:-$views/hurley_sova.lef}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

check() {
  python3 checks/views_check.py --netlist "$netlist" --def "$def" --def-pins --supply-layers M8 M9 \
    --lef "$1" --slow "$views/hurley_sova_ss.lib" --typical "$2" --fast "$views/hurley_sova_ff.lib"
}

python3 - "$views" "$work" "$abstract" <<'PYTHON'
import re
import sys

views, work, abstract = sys.argv[1], sys.argv[2], sys.argv[3]
lef = open(abstract).read()

# vrd_valid's first rectangle one M4 track (0.048 um) east
pin = re.search(r"^  PIN vrd_valid\n.*?^  END vrd_valid\n", lef, re.M | re.S)
if not pin:
    sys.exit("x4_views_fails: no PIN vrd_valid in the LEF")
rect = re.search(r"RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", pin.group(0))
if not rect:
    sys.exit("x4_views_fails: PIN vrd_valid has no RECT")
x0, y0, x1, y1 = (float(value) for value in rect.groups())
moved = pin.group(0)[:rect.start()] + f"RECT {x0 + 0.048:.4f} {y0:.4f} {x1 + 0.048:.4f} {y1:.4f}" + pin.group(0)[rect.end():]
open(f"{work}/moved.lef", "w").write(lef[:pin.start()] + moved + lef[pin.end():])

# the power pin without its M9 shapes
power = None
for candidate in re.finditer(r"^  PIN (\S+)\n.*?^  END \1\n", lef, re.M | re.S):
    if re.search(r"USE POWER", candidate.group(0)):
        power = candidate
        break
if power is None:
    sys.exit("x4_views_fails: no power pin in the LEF")
statements = power.group(0).split(";")
kept, layer = [], None
for statement in statements:
    words = statement.split()
    if "LAYER" in words:
        layer = words[words.index("LAYER") + 1]
    if layer == "M9" and ("RECT" in words or "LAYER" in words):
        # keep the PORT keyword that may stand before the layer
        kept.append(statement[:statement.find("LAYER")] if "LAYER" in words else "")
        continue
    kept.append(statement)
stripped = ";".join(kept)
if "M9" in stripped or stripped == power.group(0):
    sys.exit("x4_views_fails: could not take M9 out of the power pin")
open(f"{work}/no_m9.lef", "w").write(lef[:power.start()] + stripped + lef[power.end():])

# the typical model without vrd_valid
lib = open(f"{views}/hurley_sova_tt.lib").read()
start = re.search(r"\n\s*pin\s*\(\s*\"?vrd_valid\"?\s*\)\s*\{", lib)
if not start:
    sys.exit("x4_views_fails: no pin vrd_valid in the typical model")
depth, position = 1, start.end()
while depth:
    brace = re.compile(r"[{}]").search(lib, position)
    depth += 1 if brace.group(0) == "{" else -1
    position = brace.end()
open(f"{work}/short_tt.lib", "w").write(lib[:start.start()] + lib[position:])
PYTHON

good=0
moved=0
no_m9=0
short=0
check "$abstract" "$views/hurley_sova_tt.lib" || good=$?
check "$work/moved.lef" "$views/hurley_sova_tt.lib" || moved=$?
check "$work/no_m9.lef" "$views/hurley_sova_tt.lib" || no_m9=$?
check "$abstract" "$work/short_tt.lib" || short=$?
if [ "$good" -ne 0 ] || [ "$moved" -eq 0 ] || [ "$no_m9" -eq 0 ] || [ "$short" -eq 0 ]; then
  echo "x4_views_fails: the check did not pass the views and fail the three copies (exit $good, $moved, $no_m9 and $short)"
  exit 1
fi
echo "x4_views_fails: the check passed the views and failed the LEF with vrd_valid moved, the LEF without M9 power shapes and the typical model without vrd_valid"
