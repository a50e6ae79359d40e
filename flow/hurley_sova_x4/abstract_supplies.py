#!/usr/bin/env python3
"""The supply pins of the top level's abstract LEF on each layer of its mesh.

The flow's abstract gives the supply nets pins on the top layer (M9) alone and blocks every layer
over the whole die. The chip may land on the block's M8 straps as well as on its M9 ones, so this
writes a copy of the abstract in which each supply pin has the straps of its net on each listed
layer, taken from the final DEF's special wiring, and the obstructions of those layers leave a gap
of the given spacing around every supply strap. A layer's straps that the abstract already holds
as pins must equal the DEF's, or the script stops.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from abstract_obstructions import subtract  # noqa: E402


def def_straps(path, layers):
    """Net -> (use, layer -> sorted strap rectangles in um from the die's lower-left corner)."""
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    area = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    section = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not units or not area or not section:
        sys.exit(f"abstract_supplies: no UNITS, DIEAREA or SPECIALNETS in {path}")
    scale = float(units.group(1))
    ox, oy = int(area.group(1)), int(area.group(2))
    nets = {}
    for entry in section.group(1).split(";"):
        name = re.match(r"\s*-\s+(\S+)", entry)
        if not name:
            continue
        use = re.search(r"\+\s*USE\s+(POWER|GROUND)", entry)
        if not use:
            continue
        rects = {}
        for layer, width, x0, y0, x1, y1 in re.findall(
                r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s*SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)",
                entry):
            if layer not in layers:
                continue
            half = int(width) // 2
            x0, y0 = int(x0), int(y0)
            x1 = x0 if x1 == "*" else int(x1)
            y1 = y0 if y1 == "*" else int(y1)
            if y0 == y1:
                box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
            elif x0 == x1:
                box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
            else:
                sys.exit(f"abstract_supplies: a diagonal strap of {name.group(1)} on {layer}")
            rects.setdefault(layer, []).append(tuple(round((value - offset) / scale, 4) for value, offset in
                                                     zip(box, (ox, oy, ox, oy))))
        nets[name.group(1)] = (use.group(1), {layer: sorted(found) for layer, found in rects.items()})
    return nets


def pin_rects(body, layer):
    found = []
    for shape in re.finditer(r"LAYER\s+(\S+)\s*;(.*?)(?=LAYER|\bEND\b)", body, re.S):
        if shape.group(1) == layer:
            found += [tuple(round(float(value), 4) for value in rect)
                      for rect in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", shape.group(2))]
    return sorted(found)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="the flow's abstract")
    parser.add_argument("--def", dest="def_path", required=True, help="the final DEF")
    parser.add_argument("--layers", nargs="+", required=True, help="layers of the supply mesh")
    parser.add_argument("--spacing", type=float, required=True, help="gap kept between a strap and the blockage, um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.lef).read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        sys.exit(f"abstract_supplies: no SIZE in {args.lef}")
    die = (0.0, 0.0, float(size.group(1)), float(size.group(2)))
    nets = def_straps(args.def_path, args.layers)
    if sorted(use for use, _ in nets.values()) != ["GROUND", "POWER"]:
        sys.exit(f"abstract_supplies: supply nets {sorted(nets)} in the DEF, not one power and one ground")

    straps = []
    added = {}
    for name, (use, rects) in sorted(nets.items()):
        pin = re.search(rf"^  PIN {re.escape(name)}\n(.*?)^  END {re.escape(name)}\n", text, re.M | re.S)
        if not pin or not re.search(rf"USE\s+{use}", pin.group(1)):
            sys.exit(f"abstract_supplies: no {use} pin {name} in {args.lef}")
        new_ports = []
        for layer in args.layers:
            if not rects.get(layer):
                sys.exit(f"abstract_supplies: {name} has no strap on {layer} in {args.def_path}")
            straps += rects[layer]
            held = pin_rects(pin.group(1), layer)
            if held:
                if held != rects[layer]:
                    sys.exit(f"abstract_supplies: the abstract's {layer} shapes of {name} are not the DEF's straps")
                continue
            lines = ["    PORT", f"      LAYER {layer} ;"]
            lines += [f"        RECT  {x0:.4f} {y0:.4f} {x1:.4f} {y1:.4f} ;" for x0, y0, x1, y1 in rects[layer]]
            lines.append("    END")
            new_ports.append("\n".join(lines) + "\n")
            added[name] = added.get(name, 0) + len(rects[layer])
        if new_ports:
            body = pin.group(0)
            end = body.rindex(f"  END {name}\n")
            text = text[:pin.start()] + body[:end] + "".join(new_ports) + body[end:] + text[pin.end():]

    # the mesh layers' blockage, open around every strap
    match = re.search(r"^(\s*)OBS\s*\n(.*?)^\s*END\s*\n", text, re.M | re.S)
    if not match:
        sys.exit(f"abstract_supplies: no OBS in {args.lef}")
    kept = []
    for layer in re.finditer(r"(\s*LAYER\s+(\S+)\s*;\s*\n)((?:\s*RECT[^;]*;\s*\n)*)", match.group(2)):
        if layer.group(2) not in args.layers:
            kept.append(layer.group(0).rstrip("\n"))
    lines = ["  OBS"] + kept
    for layer in args.layers:
        rects = [die]
        for name, (_, by_layer) in nets.items():
            for x0, y0, x1, y1 in by_layer[layer]:
                rects = subtract(rects, (x0 - args.spacing, y0 - args.spacing, x1 + args.spacing, y1 + args.spacing))
        lines.append(f"    LAYER {layer} ;")
        lines += [f"     RECT  {x0:.4f} {y0:.4f} {x1:.4f} {y1:.4f} ;"
                  for x0, y0, x1, y1 in sorted(rects, key=lambda rect: (rect[0], rect[1]))]
    lines.append("  END")
    text = text[:match.start()] + "\n".join(lines) + "\n" + text[match.end():]
    open(args.out, "w").write(text)
    print(f"abstract_supplies: {len(straps)} straps on {' and '.join(args.layers)} as supply pins "
          f"({', '.join(f'{count} added to {name}' for name, count in sorted(added.items())) or 'none added'}), "
          "blockage open around them")


if __name__ == "__main__":
    main()
