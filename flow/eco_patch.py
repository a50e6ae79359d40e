#!/usr/bin/env python3
"""Functional ECO patch: the new logic of a resynthesized netlist, as edits of a routed layout."""

import argparse
import gzip
import math
import re
import sys
from collections import defaultdict

REGISTER = re.compile(r"^(DFF|SDF)")
TIE = re.compile(r"^TIE(HI|LO)")
PLAIN_FLOP = re.compile(r"^DFFHQNx([0-9]+)(_ASAP7_75t_\w+)$")
REPEATER = re.compile(r"^(BUF|HB)")


def fail(message):
    print(f"eco patch: FAIL ({message})")
    sys.exit(1)


def odb_name(verilog_name):
    """Layout name of a netlist name: escaped names keep their brackets as \\[ and \\]."""
    if verilog_name.startswith("\\"):
        return verilog_name[1:].replace("[", "\\[").replace("]", "\\]")
    return verilog_name


# cell library
def read_lef_pins(paths):
    directions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        macro = pin = None
        with opener(path, "rt") as lines:
            for line in lines:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


# resynthesized netlist
def read_netlist(path):
    text = open(path).read()
    module = text[text.index("module "):]
    body = module[module.index(";") + 1:]
    ports = {}
    cells = {}
    statements = body.split(";")
    for statement in statements:
        words = statement.split()
        if not words:
            continue
        if words[0] in ("input", "output", "inout"):
            direction = words[0]
            rest = " ".join(words[1:])
            match = re.match(r"^\[(\d+):(\d+)\]\s*(.+)$", rest)
            if match:
                high, low, names = int(match.group(1)), int(match.group(2)), match.group(3)
                for name in names.split(","):
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name.strip()}[{bit}]"] = direction
            else:
                for name in rest.split(","):
                    ports[name.strip()] = direction
            continue
        if words[0] in ("wire", "endmodule", "assign"):
            if words[0] == "assign":
                fail(f"unexpected assign: {statement.strip()[:80]}")
            continue
        match = re.match(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            fail(f"unparsed statement: {statement.strip()[:120]}")
        master, name, connections = match.groups()
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|(?:\\\S+\s)|(?:[^()\s]*))\s*\)", connections):
            expression = expression.strip()
            if expression.startswith("{"):
                bits = [bit.strip() for bit in expression[1:-1].split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            elif expression:
                pins[pin] = expression
        cells[odb_name(name)] = (master, {pin: odb_name(net) for pin, net in pins.items()})
    return ports, cells


# routed layout
def read_def(path):
    components = {}
    nets = {}
    section = None
    entry = []
    with open(path) as lines:
        for line in lines:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("COMPONENTS "):
                    section = "components"
                elif stripped.startswith("NETS "):
                    section = "nets"
                elif stripped.startswith("UNITS DISTANCE MICRONS"):
                    units = int(stripped.split()[3])
                continue
            if stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
                section = None
                continue
            entry.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(entry)
            entry = []
            words = text.split()
            if section == "components":
                name, master = words[1], words[2]
                place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
                if place:
                    components[name] = (master, int(place.group(2)), int(place.group(3)), place.group(1))
                else:
                    components[name] = (master, None, None, None)
            else:
                name = words[1]
                head = text.split(" + ")[0]
                pins = re.findall(r"\( (\S+) (\S+) \)", head)
                nets[name] = pins
    return units, components, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="netlist of the patched RTL")
    parser.add_argument("--def", dest="layout", required=True, help="routed layout of the release")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--chains", required=True, help="the release's scan chain table")
    parser.add_argument("--synchronizers", required=True, help="names of synchronizer flops (regex)")
    parser.add_argument("--chain-limit", type=int, required=True)
    parser.add_argument("--prefix", default="eco_first")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--sinks-per-leaf", type=int, default=4)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--chains-out", required=True)
    args = parser.parse_args()

    directions = read_lef_pins(args.lef)
    ports, cells = read_netlist(args.new)
    units, components, def_nets = read_def(args.layout)

    # old layout connectivity
    old_pins = defaultdict(dict)
    port_net = {}
    for net, pins in def_nets.items():
        for owner, pin in pins:
            if owner == "PIN":
                port_net[pin] = net
            else:
                old_pins[owner][pin] = net

    def is_output(master, pin):
        base = pin.split("[")[0]
        direction = directions.get(master, {}).get(pin) or directions.get(master, {}).get(base)
        if direction is None:
            fail(f"no direction for {master}/{pin}")
        return direction == "OUTPUT"

    # drivers and loads of the new netlist
    driver = {}
    loads = defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if is_output(master, pin):
                if net in driver:
                    fail(f"net {net} has two drivers")
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    registers = {name for name, (master, _) in cells.items() if REGISTER.match(master)}
    new_registers = sorted(name for name in registers if name not in components)
    if not new_registers:
        fail("the new netlist adds no register")
    for name in new_registers:
        if not PLAIN_FLOP.match(cells[name][0]):
            fail(f"new register {name} is a {cells[name][0]}, which has no scan twin here")

    # what the new registers reach: no old register may change, and the outputs that do are patched
    reached = set()
    pending = [cells[name][1]["QN"] for name in new_registers]
    while pending:
        net = pending.pop()
        if net in reached:
            continue
        reached.add(net)
        for load, pin in loads.get(net, []):
            master, pins = cells[load]
            if load in registers or master.startswith("fakeram"):
                if load not in new_registers:
                    fail(f"old register or macro {load} now depends on new logic ({pin})")
                continue
            for out_pin, out_net in pins.items():
                if is_output(master, out_pin):
                    pending.append(out_net)
    changed_outputs = sorted(net for net in reached if ports.get(net) == "output")

    # cone of the targets, back to old registers, input ports and macros
    copied = []
    copied_set = set()
    boundary = {}
    pending = [cells[name][1]["D"] for name in new_registers] + list(changed_outputs)
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net not in driver:
            if ports.get(net) == "input":
                boundary[net] = ("port", net)
                continue
            fail(f"net {net} has no driver")
        owner, pin = driver[net]
        master, pins = cells[owner]
        if owner in registers:
            boundary[net] = ("new register" if owner in new_registers else "register", owner, pin)
            continue
        if master.startswith("fakeram"):
            boundary[net] = ("macro", owner, pin)
            continue
        if owner not in copied_set:
            copied_set.add(owner)
            copied.append(owner)
        for in_pin, in_net in pins.items():
            if not is_output(master, in_pin):
                pending.append(in_net)

    # layout nets for the netlist's nets
    net_map = {}
    new_nets = []
    serial = 0

    def fresh_net(hint):
        nonlocal serial
        serial += 1
        name = f"{args.prefix}_net_{serial}"
        new_nets.append(name)
        return name

    # the layout's equivalent of each boundary net: a register's or macro's output, and for an
    # input port the output of its buffer
    logical = {}
    port_buffer = {}
    for net, where in boundary.items():
        if where[0] == "port":
            old = port_net.get(net)
            if old is None:
                fail(f"input port {net} has no net in the layout")
            loaded = [(owner, pin) for owner, pin in def_nets[old] if owner != "PIN"]
            if len(loaded) != 1 or not REPEATER.match(components[loaded[0][0]][0]):
                fail(f"input {net} does not drive one buffer in the layout")
            port_buffer[net] = (loaded[0][0], old)
            logical[net] = old_pins[loaded[0][0]]["Y"]
        elif where[0] in ("register", "macro"):
            _, owner, pin = where
            if owner not in components:
                fail(f"boundary cell {owner} is not in the layout")
            old = old_pins[owner].get(pin)
            if old is None:
                fail(f"{owner}/{pin} has no net in the layout")
            logical[net] = old

    # A copied gate whose twin (same function, same input nets on the same pins) is in the
    # layout is not copied: its output net is used instead, and the gates behind it are tried
    # again. Gates that read a port's buffer are copied all the same, so that the port's paths,
    # the block's tightest, keep their loads.
    def function(master):
        match = re.match(r"^([A-Z0-9]+?)x(p?\d+f?)_ASAP7_75t_[A-Z]+$", master)
        return match.group(1) if match else master

    twins = {}
    for owner, (master, *_rest) in components.items():
        if REGISTER.match(master) or master.startswith("fakeram") or owner not in old_pins:
            continue
        pins = old_pins[owner]
        inputs = tuple(sorted((pin, net) for pin, net in pins.items() if not is_output(master, pin)))
        outputs = [(pin, net) for pin, net in pins.items() if is_output(master, pin)]
        if len(outputs) == 1 and inputs:
            twins.setdefault((function(master), inputs), outputs[0])
    reused = {}
    changed = True
    while changed:
        changed = False
        for owner in copied:
            if owner in reused:
                continue
            master, pins = cells[owner]
            inputs = [(pin, net) for pin, net in pins.items() if not is_output(master, pin)]
            outputs = [(pin, net) for pin, net in pins.items() if is_output(master, pin)]
            if len(outputs) != 1 or not inputs or any(net not in logical for _, net in inputs):
                continue
            # gates behind a port's buffer keep their loads
            if any(net in port_buffer for _, net in inputs):
                continue
            twin = twins.get((function(master), tuple(sorted((pin, logical[net]) for pin, net in inputs))))
            if twin is None or twin[0] != outputs[0][0]:
                continue
            reused[owner] = twin[1]
            logical[outputs[0][1]] = twin[1]
            changed = True
    copied = [owner for owner in copied if owner not in reused]

    # Copied gates read an input port through a buffer of their own beside the port's, so
    # that the nets behind the port's buffer keep their loads and their wires.
    input_buffers = {}
    for net, old in logical.items():
        if net in port_buffer:
            continue
        net_map[net] = old
    for owner in copied:
        master, pins = cells[owner]
        for pin, net in pins.items():
            if not is_output(master, pin) and net in port_buffer and net not in input_buffers:
                buffer, port_layout_net = port_buffer[net]
                input_buffers[net] = (buffer, port_layout_net, fresh_net("port"))
                net_map[net] = input_buffers[net][2]
    for name in new_registers:
        for pin, net in cells[name][1].items():
            if pin != "QN" and net in port_buffer and net not in input_buffers:
                buffer, port_layout_net = port_buffer[net]
                input_buffers[net] = (buffer, port_layout_net, fresh_net("port"))
                net_map[net] = input_buffers[net][2]
    for name in new_registers:
        net_map[cells[name][1]["QN"]] = fresh_net("q")
    for owner in copied:
        master, pins = cells[owner]
        for pin, net in pins.items():
            if is_output(master, pin) and net not in net_map:
                net_map[net] = fresh_net("y")

    # the changed outputs' port buffers take the new logic
    output_buffers = {}
    for port in changed_outputs:
        old = port_net.get(port)
        drivers = [(owner, pin) for owner, pin in def_nets.get(old, []) if owner != "PIN"]
        if len(drivers) != 1 or not REPEATER.match(components[drivers[0][0]][0]):
            fail(f"output {port} is not driven by one buffer in the layout")
        buffer = drivers[0][0]
        output_buffers[port] = (buffer, old_pins[buffer]["A"])

    # positions: each new cell at the mean of what it connects to, layout cells fixed
    instance_names = {}
    for index, owner in enumerate(copied):
        instance_names[owner] = f"{args.prefix}_{index + 1}"
    for name in new_registers:
        instance_names[name] = name
    new_cells = copied + new_registers
    new_cells_extra = []
    neighbours = defaultdict(list)
    anchors = defaultdict(list)
    layout_net_cells = defaultdict(list)
    for owner in new_cells:
        for pin, net in cells[owner][1].items():
            if pin == "CLK":
                continue
            layout_net_cells[net_map[net]].append(owner)
    for port, (buffer, _) in output_buffers.items():
        layout_net_cells[net_map[port]].append(("fixed", buffer))
    for port, (buffer, _, net) in input_buffers.items():
        layout_net_cells[net].append(("fixed", buffer))

    def location(component):
        _, x, y, _ = components[component]
        return (x, y)

    for net, members in layout_net_cells.items():
        new_members = [member for member in members if not isinstance(member, tuple)]
        fixed = [location(member[1]) for member in members if isinstance(member, tuple)]
        for owner, pin in def_nets.get(net, []):
            if owner != "PIN" and components.get(owner, (None, None))[1] is not None:
                fixed.append(location(owner))
        for member in new_members:
            neighbours[member].extend(other for other in new_members if other != member)
            anchors[member].extend(fixed)
    all_anchors = [point for points in anchors.values() for point in points]
    if not all_anchors:
        fail("the new logic touches no placed cell")
    centre = (sum(x for x, _ in all_anchors) / len(all_anchors), sum(y for _, y in all_anchors) / len(all_anchors))
    position = {owner: centre for owner in new_cells}
    for _ in range(200):
        moved = {}
        for owner in new_cells:
            points = anchors[owner] + [position[other] for other in neighbours[owner]]
            if points:
                moved[owner] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
            else:
                moved[owner] = position[owner]
        position = moved

    # clock: each new flop joins the leaf net of its nearest clocked neighbour
    chain_domain = {}
    with open(args.chains) as lines:
        header = next(lines).split("\t")
        if header[:3] != ["chain", "domain", "flops"]:
            fail(f"{args.chains} has no chain table")
        chain_rows = []
        for line in lines:
            fields = line.rstrip("\n").split("\t")
            chain_rows.append(fields)
            chain_domain[int(fields[0])] = fields[1]
    synchronizer = re.compile(args.synchronizers)

    # chains from the layout: scan_in port, then SI fed by the previous flop's QN, through
    # the repeaters that hold repair put on the way
    scan_flops = {name for name, (master, *_rest) in components.items() if master.startswith("SDFH")}
    net_driver = {}
    for net, pins in def_nets.items():
        for owner, pin in pins:
            if owner == "PIN":
                if pin.startswith("scan_in["):
                    net_driver[net] = ("PIN", pin)
            elif pin in ("Y", "QN"):
                net_driver[net] = (owner, pin)
    next_flop = {}
    first_flop = {}
    for flop in scan_flops:
        net = old_pins[flop].get("SI")
        for _ in range(32):
            source = net_driver.get(net)
            if source is None:
                fail(f"scan input of {flop} comes from no flop or port")
            owner, pin = source
            if owner == "PIN" or pin == "QN":
                break
            if not re.match(r"^(BUF|HB|INV)", components[owner][0]):
                fail(f"scan input of {flop} comes from {components[owner][0]} {owner}")
            net = old_pins[owner]["A"]
        else:
            fail(f"scan input of {flop} passes too many repeaters")
        if owner == "PIN":
            first_flop[pin] = flop
        else:
            if owner in next_flop:
                fail(f"{owner} feeds two scan inputs")
            next_flop[owner] = flop
    chain_of = {}
    chain_members = {}
    for chain in chain_domain:
        flop = first_flop.get(f"scan_in[{chain}]")
        members = []
        while flop is not None:
            members.append(flop)
            chain_of[flop] = chain
            flop = next_flop.get(flop)
        chain_members[chain] = members
    for fields in chain_rows:
        if len(chain_members[int(fields[0])]) != int(fields[2]):
            fail(f"chain {fields[0]} has {len(chain_members[int(fields[0])])} flops in the layout, not {fields[2]}")
    first_of_chain = {members[0] for members in chain_members.values() if members}

    leaf_use = defaultdict(int)
    clock_net = {}
    se_net = {}
    insertions = []
    chain_length = {chain: len(members) for chain, members in chain_members.items()}
    # The new registers have no enable of their own in the clock, so they join only leaves
    # that reach the clock port through buffers and inverters, never through a clock gate.
    output_driver = {}
    for net, pins in def_nets.items():
        for owner, pin in pins:
            if owner == "PIN":
                output_driver[net] = (owner, pin)
            elif is_output(components[owner][0], pin):
                output_driver[net] = (owner, pin)

    def plain_clock(net):
        for _ in range(64):
            owner, pin = output_driver.get(net, (None, None))
            if owner == "PIN":
                return pin == args.clock
            if owner is None or not re.match(r"^(BUF|INV|CKINV|HB)", components[owner][0]):
                return False
            net = old_pins[owner]["A"]
        return False

    plain_leaves = {}
    candidates = []
    for flop in scan_flops:
        if chain_domain.get(chain_of.get(flop)) != args.clock or components[flop][1] is None:
            continue
        leaf = old_pins[flop]["CLK"]
        if leaf not in plain_leaves:
            plain_leaves[leaf] = plain_clock(leaf)
        if plain_leaves[leaf]:
            candidates.append(flop)
    if not candidates:
        fail(f"no flop on a plain leaf of {args.clock}")
    for name in sorted(new_registers, key=lambda flop: position[flop]):
        x, y = position[name]
        ranked = sorted(candidates, key=lambda flop: math.hypot(location(flop)[0] - x, location(flop)[1] - y))
        for flop in ranked:
            leaf = old_pins[flop]["CLK"]
            if leaf_use[leaf] < args.sinks_per_leaf:
                leaf_use[leaf] += 1
                clock_net[name] = (leaf, flop)
                se_net[name] = old_pins[flop]["SE"]
                break
        else:
            fail(f"no clock leaf for {name}")
        # the chain: in front of the nearest flop of a chain with room that is not the chain's
        # first, so that every chain keeps its ends
        for flop in ranked:
            chain = chain_of[flop]
            if chain_length[chain] >= args.chain_limit or flop in first_of_chain:
                continue
            insertions.append((name, flop, chain))
            chain_length[chain] += 1
            break
        else:
            fail(f"no scan chain with room near {name}")

    # edits
    dbu = units
    out = open(args.tcl, "w")
    out.write("# generated by flow/eco_patch.py from the patched netlist and the release layout\n")
    out.write("set block [ord::get_db_block]\nset db [ord::get_db]\n")
    out.write("proc eco_net {name} {\n  set net [$::block findNet $name]\n"
              "  if {$net eq \"NULL\"} { error \"eco: no net $name\" }\n  return $net\n}\n")
    out.write("proc eco_inst {name} {\n  set inst [$::block findInst $name]\n"
              "  if {$inst eq \"NULL\"} { error \"eco: no cell $name\" }\n  return $inst\n}\n")
    out.write("proc eco_connect {inst pin net} {\n  set iterm [$inst findITerm $pin]\n"
              "  if {$iterm eq \"NULL\"} { error \"eco: [$inst getName] has no pin $pin\" }\n"
              "  if {[$iterm getNet] ne \"NULL\"} { $iterm disconnect }\n  $iterm connect $net\n}\n")

    def tcl(name):
        return "{" + name + "}"

    for net in new_nets:
        out.write(f"odb::dbNet_create $block {tcl(net)}\n")
    report = open(args.report, "w")
    report.write("cell\tmaster\tx_um\ty_um\tkind\n")
    for port, (buffer, port_layout_net, net) in sorted(input_buffers.items()):
        master, x, y, _ = components[buffer]
        name = f"{args.prefix}_port_{len(new_cells_extra) + 1}"
        new_cells_extra.append(name)
        out.write(f"set inst [odb::dbInst_create $block [$db findMaster {master}] {tcl(name)}]\n")
        out.write(f"eco_connect $inst A [eco_net {tcl(port_layout_net)}]\n")
        out.write(f"eco_connect $inst Y [eco_net {tcl(net)}]\n")
        out.write(f"$inst setLocation {x} {y}\n$inst setPlacementStatus PLACED\n")
        report.write(f"{name}\t{master}\t{x / dbu:.3f}\t{y / dbu:.3f}\tport buffer for {port}\n")
    for owner in new_cells:
        master, pins = cells[owner]
        kind = "register" if owner in new_registers else "logic"
        if owner in new_registers:
            drive, flavour = PLAIN_FLOP.match(master).groups()
            master = f"SDFHx{drive}{flavour}"
        name = instance_names[owner]
        x, y = position[owner]
        out.write(f"set inst [odb::dbInst_create $block [$db findMaster {master}] {tcl(name)}]\n")
        out.write(f"if {{$inst eq \"NULL\"}} {{ error \"eco: cell {name} not made\" }}\n")
        for pin, net in sorted(pins.items()):
            if pin == "CLK" and owner in new_registers:
                continue
            out.write(f"eco_connect $inst {pin} [eco_net {tcl(net_map[net])}]\n")
        if owner in new_registers:
            leaf, _ = clock_net[owner]
            out.write(f"eco_connect $inst CLK [eco_net {tcl(leaf)}]\n")
            out.write(f"eco_connect $inst SE [eco_net {tcl(se_net[owner])}]\n")
        out.write(f"$inst setLocation {int(x)} {int(y)}\n$inst setPlacementStatus PLACED\n")
        report.write(f"{name}\t{master}\t{x / dbu:.3f}\t{y / dbu:.3f}\t{kind}\n")
    for port, (buffer, _) in output_buffers.items():
        out.write(f"eco_connect [eco_inst {tcl(buffer)}] A [eco_net {tcl(net_map[port])}]\n")
    # each new flop goes in front of its chosen flop, taking that flop's scan input net
    for name, following, _ in insertions:
        out.write(f"set net [[[eco_inst {tcl(following)}] findITerm SI] getNet]\n")
        out.write(f"eco_connect [eco_inst {tcl(name)}] SI $net\n")
        out.write(f"eco_connect [eco_inst {tcl(following)}] SI [[[eco_inst {tcl(name)}] findITerm QN] getNet]\n")
    out.close()

    # the tie nets that fed the changed outputs
    freed = sorted({old for _, old in output_buffers.values()})

    report.write("\n# boundary\n")
    for net, where in sorted(boundary.items()):
        report.write(f"{net}\t{' '.join(where)}\t{net_map.get(net, '')}\n")
    report.write("\n# clock leaves\n")
    for name, (leaf, flop) in sorted(clock_net.items()):
        report.write(f"{name}\t{leaf}\t{flop}\n")
    report.write("\n# scan insertions\n")
    for name, following, chain in insertions:
        report.write(f"{name}\tchain {chain}\tin front of {following}\n")
    report.write("\n# changed outputs\n")
    for port, (buffer, old) in output_buffers.items():
        report.write(f"{port}\t{buffer}\twas {old}\n")
    report.close()

    with open(args.chains_out, "w") as table:
        table.write("chain\tdomain\tflops\tfirst\tlast\n")
        for fields in chain_rows:
            chain = int(fields[0])
            fields[2] = str(chain_length[chain])
            table.write("\t".join(fields) + "\n")

    print(f"eco patch: {len(new_registers)} registers, {len(copied)} logic cells and {len(input_buffers)} port buffers added, "
          f"{len(reused)} gates found in the layout, "
          f"{len(changed_outputs)} outputs patched, {len(boundary)} boundary nets, "
          f"{len(insertions)} scan insertions, longest chain {max(chain_length.values())}, "
          f"tie nets freed: {' '.join(freed)}")


if __name__ == "__main__":
    main()
