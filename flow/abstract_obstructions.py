#!/usr/bin/env python3
"""Rewrite the obstructions of a block's abstract LEF: the listed layers are blocked over the whole
block, except around the supply pins on the supply layer, where the level above lands its vias."""

import argparse
import re
import sys
from pathlib import Path


def subtract(rects, hole):
    """Pieces of the rectangles that lie outside the hole."""
    hx0, hy0, hx1, hy1 = hole
    pieces = []
    for x0, y0, x1, y1 in rects:
        if hx0 >= x1 or hx1 <= x0 or hy0 >= y1 or hy1 <= y0:
            pieces.append((x0, y0, x1, y1))
            continue
        if x0 < hx0:
            pieces.append((x0, y0, hx0, y1))
        if hx1 < x1:
            pieces.append((hx1, y0, x1, y1))
        middle_x0, middle_x1 = max(x0, hx0), min(x1, hx1)
        if y0 < hy0:
            pieces.append((middle_x0, y0, middle_x1, hy0))
        if hy1 < y1:
            pieces.append((middle_x0, hy1, middle_x1, y1))
    return pieces


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--layers", nargs="+", required=True, help="layers blocked over the whole block")
    parser.add_argument("--supply-layer", required=True)
    parser.add_argument("--spacing", type=float, required=True, help="gap kept between a supply pin and the blockage, um")
    args = parser.parse_args()

    path = Path(args.lef)
    text = path.read_text()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        sys.exit(f"abstract_obstructions: no SIZE in {path}")
    die = (0.0, 0.0, float(size.group(1)), float(size.group(2)))

    # supply pin shapes on the supply layer
    straps = []
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        body = pin.group(2)
        if not re.search(r"USE\s+(POWER|GROUND)", body):
            continue
        for layer in re.finditer(r"LAYER\s+(\S+)\s*;(.*?)(?=LAYER|\bEND\b)", body, re.S):
            if layer.group(1) != args.supply_layer:
                continue
            for rect in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", layer.group(2)):
                straps.append(tuple(float(value) for value in rect))
    if not straps:
        sys.exit(f"abstract_obstructions: no supply pin on {args.supply_layer} in {path}")

    # the tool's obstructions, without those of the listed layers
    match = re.search(r"^(\s*)OBS\s*\n(.*?)^\s*END\s*\n", text, re.M | re.S)
    kept = []
    if match:
        for layer in re.finditer(r"(\s*LAYER\s+(\S+)\s*;\s*\n)((?:\s*RECT[^;]*;\s*\n)*)", match.group(2)):
            if layer.group(2) not in args.layers:
                kept.append(layer.group(0).rstrip("\n"))

    lines = ["  OBS"]
    lines.extend(kept)
    for layer in args.layers:
        rects = [die]
        if layer == args.supply_layer:
            for x0, y0, x1, y1 in straps:
                rects = subtract(rects, (x0 - args.spacing, y0 - args.spacing, x1 + args.spacing, y1 + args.spacing))
        lines.append(f"    LAYER {layer} ;")
        for x0, y0, x1, y1 in sorted(rects, key=lambda rect: (rect[0], rect[1])):
            lines.append(f"     RECT  {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;")
    lines.append("  END")
    block = "\n".join(lines) + "\n"

    if match:
        text = text[:match.start()] + block + text[match.end():]
    else:
        end = re.search(r"^END\s+\S+\s*$", text, re.M)
        text = text[:end.start()] + block + text[end.start():]
    path.write_text(text)
    print(f"abstract_obstructions: {len(args.layers)} layers blocked, {len(straps)} supply pins open on {args.supply_layer}")


if __name__ == "__main__":
    main()
