#!/usr/bin/env python3
"""Share of SLVT cells in a netlist, against the leakage budget."""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLAVOUR = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
# Taps and fillers draw no leakage worth counting and would dilute the share.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}

parser = argparse.ArgumentParser()
parser.add_argument("netlist", nargs="?", default="build/checks/4_place.v")
parser.add_argument("--limit", type=float, default=32.0, help="largest SLVT share in percent")
args = parser.parse_args()

if not os.path.isfile(args.netlist):
    print(f"slvt share: FAIL (missing {args.netlist})")
    sys.exit(1)
try:
    netlist = Netlist(args.netlist)
except ValueError as error:
    print(f"slvt share: FAIL ({error})")
    sys.exit(1)

macros = set(json.load(open(os.path.join(ROOT, "design.json")))["macros"])
counts = {"L": 0, "R": 0, "SL": 0}
unknown = set()
for master, number in netlist.masters().items():
    if master in macros or PHYSICAL.match(master):
        continue
    match = FLAVOUR.match(master)
    if not match:
        unknown.add(master)
        continue
    counts[match.group(1)] += number

total = sum(counts.values())
if unknown or not total:
    print(f"slvt share: FAIL (cells of no known flavour: {', '.join(sorted(unknown)[:5]) or 'no cells'})")
    sys.exit(1)

share = 100.0 * counts["SL"] / total
shares = ", ".join(f"{NAMES[tag]} {counts[tag]} ({100.0 * counts[tag] / total:.1f}%)" for tag in ("L", "R", "SL"))
verdict = "PASS" if share <= args.limit else "FAIL"
print(f"slvt share: {verdict} ({share:.1f}% SLVT, limit {args.limit:g}%; {total} cells: {shares})")
sys.exit(0 if verdict == "PASS" else 1)
