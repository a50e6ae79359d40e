#!/usr/bin/env python3
"""Pins of two abstracts of the block: the same names, directions, uses, layers and shapes."""

import re
import sys

CELL = "hurley_sova"


def pins(path):
    text = open(path).read()
    macro = re.search(rf"^MACRO\s+{CELL}\b(.*?)^END\s+{CELL}\b", text, re.M | re.S)
    if not macro:
        print(f"lef pins: FAIL ({path} has no MACRO {CELL})")
        sys.exit(1)
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+(.*?);", body, re.M)
    found = {"SIZE": size.group(1).split() if size else None}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1(?=\s)", body, re.M | re.S):
        found[pin.group(1)] = [" ".join(line.split()) for line in pin.group(2).splitlines() if line.strip()]
    return found


def main():
    if len(sys.argv) != 3:
        print("usage: lef_pins_equal.py RELEASE.lef ECO.lef")
        sys.exit(2)
    before = pins(sys.argv[1])
    after = pins(sys.argv[2])
    if len(before) < 2:
        print(f"lef pins: FAIL ({sys.argv[1]} has no pins)")
        sys.exit(1)
    differ = sorted(name for name in set(before) | set(after) if before.get(name) != after.get(name))
    for name in differ[:20]:
        print(f"  {name}: {before.get(name)} against {after.get(name)}")
    if differ:
        print(f"lef pins: FAIL ({len(differ)} of {len(before) - 1} pins or the size differ)")
        sys.exit(1)
    print(f"lef pins: PASS ({len(before) - 1} pins and the size equal)")


if __name__ == "__main__":
    main()
