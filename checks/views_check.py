#!/usr/bin/env python3
"""The hand-off views against the routed netlist and layout.

The abstract LEF and each corner's Liberty model must name every port of the routed netlist with
its direction, the LEF's outline must be the layout's die, the models must mark both clocks and
hold setup, hold and clock-to-output arcs of each, and the fast model's clock-to-output delays must
lie below the slow model's (a model written with both corners loaded gets the slow delays).
A typical model, where given, is judged as the others, with its clock-to-output delays between the
fast and the slow model's. With --def-pins each pin of the LEF must have the layer and rectangles
of the same pin in the layout's DEF, and with --supply-layers the supply pins must have shapes on
each layer named, none of them under the abstract's obstructions.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist  # noqa: E402

CELL = "hurley_sova"
CLOCKS = ("clk", "aclk")


class Fail(Exception):
    pass


def read_lef(path):
    """Pin name -> direction, and the macro's size in um."""
    text = open(path).read()
    macro = re.search(rf"^MACRO\s+{CELL}\b(.*?)^END\s+{CELL}\b", text, re.M | re.S)
    if not macro:
        raise Fail(f"{path}: no MACRO {CELL}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise Fail(f"{path}: no SIZE in MACRO {CELL}")
    pins = {}
    supplies = set()
    for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1(?=\s)", body, re.M | re.S):
        name = pin.group(1).replace("\\", "")
        use = re.search(r"\bUSE\s+(\w+)", pin.group(2))
        if use and use.group(1) in ("POWER", "GROUND"):
            supplies.add(use.group(1))
            pin_shapes = shapes(pin.group(2))
            SUPPLY_LAYERS.setdefault(use.group(1), set()).update(pin_shapes.keys())
            SUPPLY_RECTS.setdefault(use.group(1), []).extend(
                (layer, rect) for layer, rects in pin_shapes.items() for rect in rects)
            continue
        PIN_SHAPES[name] = shapes(pin.group(2))
        direction = re.search(r"\bDIRECTION\s+(\w+)", pin.group(2))
        if not direction:
            raise Fail(f"{path}: pin {name} has no DIRECTION")
        if not re.search(r"\bPORT\b", pin.group(2)):
            raise Fail(f"{path}: pin {name} has no shape")
        pins[name] = direction.group(1).lower()
    obstructions = re.search(r"^\s*OBS\b(.*?)^\s*END\s*$", body, re.M | re.S)
    if obstructions:
        OBSTRUCTIONS.update(shapes(obstructions.group(1)))
    return pins, (float(size.group(1)), float(size.group(2))), supplies


# filled by read_lef: each signal pin's rectangles by layer, and the layers of each supply use
PIN_SHAPES = {}
SUPPLY_LAYERS = {}
SUPPLY_RECTS = {}
OBSTRUCTIONS = {}


def overlaps(a, b):
    """Two rectangles share area (touching edges do not count)."""
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def shapes(body):
    """Layer -> sorted rectangles (um, rounded to a tenth of a nanometre) of a LEF pin's ports."""
    found = {}
    layer = None
    for statement in body.split(";"):
        words = statement.split()
        # a statement may follow a PORT or END keyword, which stand without a semicolon
        while words and words[0] in ("PORT", "END"):
            words = words[1:]
        if words and words[0] == "LAYER":
            layer = words[1]
        elif words and words[0] == "RECT":
            if layer is None:
                raise Fail(f"RECT before any LAYER: {statement.strip()}")
            values = [round(float(value), 4) for value in words[1:5]]
            x0, x1 = sorted(values[0::2])
            y0, y1 = sorted(values[1::2])
            found.setdefault(layer, []).append((x0, y0, x1, y1))
    return {layer: sorted(rects) for layer, rects in found.items()}


def transform(orientation, x, y):
    """A point of a DEF pin's shape, relative to its placement, in the die's frame."""
    turns = {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
             "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}
    if orientation not in turns:
        raise Fail(f"DEF pin orientation {orientation} unknown")
    return turns[orientation]


def def_pins(def_path):
    """Pin name -> layer -> sorted rectangles (um, from the die's lower-left corner) of the DEF's PINS."""
    text = open(def_path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    area = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.M | re.S)
    if not units or not area or not section:
        raise Fail(f"{def_path}: no UNITS, DIEAREA or PINS section")
    scale = float(units.group(1))
    origin = (int(area.group(1)), int(area.group(2)))
    pins = {}
    entries = [entry for entry in section.group(2).split(";") if entry.strip()]
    if len(entries) != int(section.group(1)):
        raise Fail(f"{def_path}: PINS {section.group(1)} but {len(entries)} entries read")
    for entry in entries:
        name = re.match(r"\s*-\s+(\S+)", entry)
        if not name:
            raise Fail(f"{def_path}: unread pin entry {entry.strip()[:60]}")
        name = name.group(1).replace("\\", "")
        if re.search(r"\+\s*USE\s+(POWER|GROUND)", entry):
            continue
        found = {}
        # each PORT (or the pin itself) has layers and one placement
        for port in re.split(r"\+\s*PORT\b", entry):
            layers = re.findall(r"\+\s*LAYER\s+(\S+)(?:\s+MASK\s+\d+)?\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            placed = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", port)
            if not layers:
                continue
            if not placed:
                raise Fail(f"{def_path}: pin {name} has a shape without a placement")
            px, py, orientation = int(placed.group(1)), int(placed.group(2)), placed.group(3)
            for layer, *corners in layers:
                ax, ay, bx, by = (int(value) for value in corners)
                points = [transform(orientation, ax, ay), transform(orientation, bx, by)]
                xs = sorted(px + point[0] - origin[0] for point in points)
                ys = sorted(py + point[1] - origin[1] for point in points)
                found.setdefault(layer, []).append(
                    (round(xs[0] / scale, 4), round(ys[0] / scale, 4), round(xs[1] / scale, 4), round(ys[1] / scale, 4)))
        if not found:
            raise Fail(f"{def_path}: pin {name} has no shape")
        pins[name] = {layer: sorted(rects) for layer, rects in found.items()}
    return pins


def compare_shapes(lef_shapes, layout_shapes):
    faults = []
    missing = sorted(set(layout_shapes) - set(lef_shapes))
    extra = sorted(set(lef_shapes) - set(layout_shapes))
    if missing:
        faults.append(f"LEF against DEF: {len(missing)} DEF pins missing, such as {', '.join(missing[:4])}")
    if extra:
        faults.append(f"LEF against DEF: {len(extra)} pins that the DEF lacks, such as {', '.join(extra[:4])}")
    moved = sorted(name for name in set(lef_shapes) & set(layout_shapes) if lef_shapes[name] != layout_shapes[name])
    if moved:
        name = moved[0]
        faults.append(f"LEF against DEF: {len(moved)} pins with other layers or rectangles, such as {name} "
                      f"({lef_shapes[name]} in the LEF, {layout_shapes[name]} in the DEF)")
    return faults


def groups(text, start):
    """(kind, argument, body, end) for each group directly inside text[start:]."""
    found = []
    index = start
    pattern = re.compile(r"(\w+)\s*\(([^()]*)\)\s*\{")
    while True:
        match = pattern.search(text, index)
        if not match:
            return found
        depth = 1
        position = match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, position)
            if not brace:
                raise Fail(f"unbalanced braces after {match.group(1)}({match.group(2)})")
            depth += 1 if brace.group(0) == "{" else -1
            position = brace.end()
        found.append((match.group(1), match.group(2).strip().strip('"'), text[match.end():position - 1]))
        index = position


def attribute(body, name):
    match = re.search(rf"^\s*{name}\s*:\s*\"?([^\";]+)\"?\s*;", body, re.M)
    return match.group(1).strip() if match else None


def read_liberty(path):
    """Pin name -> direction, the clock pins, and the timing arcs as (pin, related pin, type, worst delay)."""
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    text = text.replace("\\\n", " ")
    library = groups(text, 0)
    if len(library) != 1 or library[0][0] != "library":
        raise Fail(f"{path}: not one library group")
    top = groups(library[0][2], 0)
    widths = {}
    for kind, name, body in top:
        if kind == "type":
            low, high = attribute(body, "bit_from"), attribute(body, "bit_to")
            if low is None or high is None:
                raise Fail(f"{path}: bus type {name} without bit_from or bit_to")
            widths[name] = (int(low), int(high))
    cells = [body for kind, name, body in top if kind == "cell" and name == CELL]
    if len(cells) != 1:
        raise Fail(f"{path}: no cell {CELL}")
    pins = {}
    clocks = set()
    arcs = []

    def read_pin(name, body, direction=None):
        direction = attribute(body, "direction") or direction
        if direction is None:
            raise Fail(f"{path}: pin {name} has no direction")
        pins[name] = direction
        if attribute(body, "clock") == "true":
            clocks.add(name)
        for kind, _, timing in groups(body, 0):
            if kind != "timing":
                continue
            related = attribute(timing, "related_pin")
            arc_type = attribute(timing, "timing_type") or "combinational"
            if related is None and arc_type in ("max_clock_tree_path", "min_clock_tree_path"):
                related = name  # a clock's insertion delay is an arc of the clock pin alone
            if related is None:
                raise Fail(f"{path}: an arc of {name} has no related_pin")
            delays = []
            for table_kind, _, table in groups(timing, 0):
                if table_kind in ("cell_rise", "cell_fall"):
                    values = re.search(r"values\s*\((.*?)\)\s*;", table, re.S)
                    if not values:
                        raise Fail(f"{path}: {table_kind} of {name} has no values")
                    delays += [float(value) for value in re.findall(r"-?[\d.]+(?:[eE][-+]?\d+)?", values.group(1))]
            arcs.append((name, related, arc_type, max(delays) if delays else None))

    for kind, name, body in groups(cells[0], 0):
        if kind == "pin":
            read_pin(name.replace("\\", ""), body)
        elif kind == "bus":
            bus_type = attribute(body, "bus_type")
            if bus_type not in widths:
                raise Fail(f"{path}: bus {name} has an unknown bus_type {bus_type}")
            direction = attribute(body, "direction")
            inner = {inner_name: inner_body for inner_kind, inner_name, inner_body in groups(body, 0)
                     if inner_kind == "pin"}
            low, high = widths[bus_type]
            for bit in range(min(low, high), max(low, high) + 1):
                bit_name = f"{name}[{bit}]"
                read_pin(bit_name, inner.get(bit_name, inner.get(str(bit), body)), direction)
    return pins, clocks, arcs


def die_size(def_path):
    text = open(def_path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    area = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not area:
        raise Fail(f"{def_path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    x0, y0, x1, y1 = (int(value) for value in area.groups())
    return (x1 - x0) / scale, (y1 - y0) / scale


def compare(kind, view, ports):
    faults = []
    missing = sorted(set(ports) - set(view))
    extra = sorted(set(view) - set(ports))
    if missing:
        faults.append(f"{kind}: {len(missing)} ports missing, such as {', '.join(missing[:4])}")
    if extra:
        faults.append(f"{kind}: {len(extra)} pins that the netlist lacks, such as {', '.join(extra[:4])}")
    wrong = sorted(name for name in set(ports) & set(view) if view[name] != ports[name])
    if wrong:
        faults.append(f"{kind}: {len(wrong)} pins with another direction, such as "
                      + ", ".join(f"{name} ({view[name]} for {ports[name]})" for name in wrong[:4]))
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--slow", required=True, help="slow corner's Liberty model")
    parser.add_argument("--fast", required=True, help="fast corner's Liberty model")
    parser.add_argument("--typical", help="typical corner's Liberty model, judged as well where given")
    parser.add_argument("--def-pins", action="store_true", help="each LEF pin's layer and rectangles as in the DEF")
    parser.add_argument("--supply-layers", nargs="+", default=[], help="layers on which each supply pin needs shapes")
    args = parser.parse_args()

    faults = []
    try:
        for path in (args.netlist, args.def_path, args.lef, args.slow, args.fast) + ((args.typical,) if args.typical else ()):
            if not os.path.isfile(path):
                raise Fail(f"missing {path}")
        try:
            ports = Netlist(args.netlist).ports
        except ValueError as error:
            raise Fail(str(error))
        if not ports:
            raise Fail(f"{args.netlist}: no ports")

        lef_pins, size, supplies = read_lef(args.lef)
        faults += compare("LEF", lef_pins, ports)
        die = die_size(args.def_path)
        if any(abs(a - b) > 0.001 for a, b in zip(size, die)):
            faults.append(f"LEF: SIZE {size[0]} BY {size[1]} is not the die, {die[0]} by {die[1]}")
        if supplies != {"POWER", "GROUND"}:
            faults.append(f"LEF: supply pins {sorted(supplies) or 'none'}, not one POWER and one GROUND")
        for use in ("POWER", "GROUND"):
            lacking = [layer for layer in args.supply_layers if layer not in SUPPLY_LAYERS.get(use, set())]
            if lacking:
                faults.append(f"LEF: the {use} pin has no shape on {', '.join(lacking)}")
            covered = [rect for rect in SUPPLY_RECTS.get(use, []) if rect[0] in args.supply_layers
                       and any(overlaps(rect[1], blocked) for blocked in OBSTRUCTIONS.get(rect[0], []))]
            if covered:
                faults.append(f"LEF: {len(covered)} {use} shapes lie under the obstructions, such as {covered[0][1]} "
                              f"on {covered[0][0]}")
        if args.def_pins:
            faults += compare_shapes(PIN_SHAPES, def_pins(args.def_path))

        clock_to_output = {}
        models = [("slow", args.slow), ("fast", args.fast)] + ([("typical", args.typical)] if args.typical else [])
        for corner, path in models:
            pins, clocks, arcs = read_liberty(path)
            faults += compare(f"Liberty {corner}", pins, ports)
            if set(clocks) != set(CLOCKS):
                faults.append(f"Liberty {corner}: clock pins {sorted(clocks)}, not {list(CLOCKS)}")
            for clock in CLOCKS:
                for wanted in ("setup_rising", "hold_rising", "rising_edge"):
                    if not any(related == clock and arc_type == wanted for _, related, arc_type, _ in arcs):
                        faults.append(f"Liberty {corner}: no {wanted} arc related to {clock}")
            clock_to_output[corner] = {(pin, related): delay for pin, related, arc_type, delay in arcs
                                       if arc_type == "rising_edge" and delay is not None}
        shared = sorted(set(clock_to_output["slow"]) & set(clock_to_output["fast"]))
        if not shared:
            faults.append("Liberty: no clock-to-output arc in both corners")
        not_faster = [key for key in shared if clock_to_output["fast"][key] >= clock_to_output["slow"][key]]
        if not_faster:
            pin, related = not_faster[0]
            faults.append(f"Liberty: {len(not_faster)} of {len(shared)} clock-to-output arcs are no faster at the "
                          f"fast corner, such as {related} to {pin}")
        if args.typical:
            typical = clock_to_output["typical"]
            both = [key for key in shared if key in typical]
            if not both:
                faults.append("Liberty: no clock-to-output arc in all three corners")
            outside = [key for key in both
                       if not clock_to_output["fast"][key] < typical[key] < clock_to_output["slow"][key]]
            if outside:
                pin, related = outside[0]
                faults.append(f"Liberty: {len(outside)} of {len(both)} clock-to-output arcs of the typical model are "
                              f"not between the fast and the slow one, such as {related} to {pin}")
    except Fail as error:
        faults.append(str(error))

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"views: FAIL ({len(faults)} faults)")
        sys.exit(1)
    extras = []
    if args.def_pins:
        extras.append(f"{len(PIN_SHAPES)} LEF pins with the DEF's shapes")
    if args.supply_layers:
        extras.append(f"supply pins on {' and '.join(args.supply_layers)}")
    print(f"views: PASS ({len(ports)} ports in the LEF and {len(models)} models; {len(shared)} clock-to-output arcs "
          "faster at the fast corner" + "".join(f"; {extra}" for extra in extras) + ")")


if __name__ == "__main__":
    main()
