#!/usr/bin/env python3
"""The hand-off views against the routed netlist and layout.

The abstract LEF and each corner's Liberty model must name every port of the routed netlist with
its direction, the LEF's outline must be the layout's die, the models must mark both clocks and
hold setup, hold and clock-to-output arcs of each, and the fast model's clock-to-output delays must
lie below the slow model's (a model written with both corners loaded gets the slow delays).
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
            continue
        direction = re.search(r"\bDIRECTION\s+(\w+)", pin.group(2))
        if not direction:
            raise Fail(f"{path}: pin {name} has no DIRECTION")
        if not re.search(r"\bPORT\b", pin.group(2)):
            raise Fail(f"{path}: pin {name} has no shape")
        pins[name] = direction.group(1).lower()
    return pins, (float(size.group(1)), float(size.group(2))), supplies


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
    args = parser.parse_args()

    faults = []
    try:
        for path in (args.netlist, args.def_path, args.lef, args.slow, args.fast):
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

        clock_to_output = {}
        for corner, path in (("slow", args.slow), ("fast", args.fast)):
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
    except Fail as error:
        faults.append(str(error))

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"views: FAIL ({len(faults)} faults)")
        sys.exit(1)
    print(f"views: PASS ({len(ports)} ports in the LEF and both models; {len(shared)} clock-to-output arcs "
          "faster at the fast corner)")


if __name__ == "__main__":
    main()
