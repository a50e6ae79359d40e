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
parser.add_argument("netlist", nargs="*", default=["build/checks/4_place.v"],
                    help="the top level's netlist, then those of the hardened blocks that it places")
parser.add_argument("--limit", type=float, default=32.0, help="largest SLVT share in percent")
args = parser.parse_args()

modules = {}
for path in args.netlist:
    if not os.path.isfile(path):
        print(f"slvt share: FAIL (missing {path})")
        sys.exit(1)
    try:
        netlist = Netlist(path)
    except ValueError as error:
        print(f"slvt share: FAIL ({error})")
        sys.exit(1)
    modules[netlist.top] = netlist

macros = set(json.load(open(os.path.join(ROOT, "design.json")))["macros"])
unknown = set()


# A hardened block counts once for each instance that places it.
def flavours(module, blocks=True):
    counts = {"L": 0, "R": 0, "SL": 0}
    for master, number in modules[module].masters().items():
        if master in modules:
            for tag, count in (flavours(master).items() if blocks else ()):
                counts[tag] += number * count
            continue
        if master in macros or PHYSICAL.match(master):
            continue
        match = FLAVOUR.match(master)
        if not match:
            unknown.add(master)
            continue
        counts[match.group(1)] += number
    return counts


def shares(counts):
    total = sum(counts.values())
    return total, ", ".join(f"{NAMES[tag]} {counts[tag]} ({100.0 * counts[tag] / total:.1f}%)" for tag in ("L", "R", "SL"))


top = next(iter(modules))
counts = flavours(top)
total = sum(counts.values())
if unknown or not total:
    print(f"slvt share: FAIL (cells of no known flavour: {', '.join(sorted(unknown)[:5]) or 'no cells'})")
    sys.exit(1)

if len(modules) > 1:
    for module in modules:
        placed = sum(netlist.masters().get(module, 0) for netlist in modules.values())
        cells, text = shares(flavours(module, blocks=False))
        print(f"{module}: {cells} cells" + (f", placed {placed} times" if placed else "") + f": {text}")

share = 100.0 * counts["SL"] / total
verdict = "PASS" if share <= args.limit else "FAIL"
print(f"slvt share: {verdict} ({share:.1f}% SLVT, limit {args.limit:g}%; {total} cells: {shares(counts)[1]})")
sys.exit(0 if verdict == "PASS" else 1)
