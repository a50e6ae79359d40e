#!/usr/bin/env python3
"""Scan shift check of a netlist: set-up of the simulation, then the verdict from its log."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist, unescape  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHAINS = 64
MACROS = ("fakeram7_128x64", "fakeram_256x64")
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
KIT_FILES = ("asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
             "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
             "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v")
MIN_COMPARED = 64


def fail(message):
    print(f"scan shift: FAIL ({message})")
    sys.exit(1)


def expected_lengths(report, chains=CHAINS):
    lengths = {}
    with open(report) as lines:
        header = next(lines).split()
        if header[:3] != ["chain", "domain", "flops"]:
            fail(f"{report} has no chain table")
        for line in lines:
            fields = line.split("\t")
            if len(fields) < 3 or not fields[0].isdigit() or not fields[2].isdigit():
                fail(f"unparsed line in {report}: {line.strip()}")
            lengths[int(fields[0])] = int(fields[2])
    if sorted(lengths) != list(range(chains)):
        fail(f"{report} lists {len(lengths)} chains, not {chains}")
    return lengths


# scan ends behind buffers and inverters, with the inversion on the way; a scan input of a
# hardened block (a master in blocks) is an end too
def scan_ends(netlist, net, inverted, blocks=(), stages=False):
    ends = []
    pending = [(net, inverted)]
    visited = set()
    while pending:
        net, inverted = pending.pop()
        if net in visited:
            continue
        visited.add(net)
        if net.startswith("scan_out[") and netlist.ports.get(net) == "output":
            ends.append(("port", net, inverted))
        for cell, pin in netlist.nets.get(net, []):
            master, pins = netlist.cells[cell]
            block_pin = re.match(r"scan_in\[(\d+)\]$", pin)
            if master in blocks and block_pin:
                ends.append(("block", (cell, int(block_pin.group(1))), inverted))
            elif pin == "SI":
                ends.append(("flop", cell, inverted))
            elif stages and pin == "D" and master.startswith("DFFHQN"):
                ends.append(("stage", cell, inverted))
            elif pin == "A" and REPEATER.match(master) and "Y" in pins:
                pending.append((pins["Y"], inverted ^ bool(INVERTER.match(master))))
        for alias in netlist.aliases.get(net, []):
            pending.append((alias, inverted))
    return ends


def trace(netlist, chain, blocks=None, inverted=False, stages=False):
    """Flop count, inversion parity at scan_out and a fault, following one chain from its input.

    Through an instance of a hardened block in blocks (master -> Netlist), the chain follows the
    block's own chain of that scan input to its scan output, and its flops are named by instance.
    With stages, a plain flop's data pin also counts as a link, for the registers that carry a
    block's chain to the ports.
    """
    blocks = blocks or {}
    net = f"scan_in[{chain}]"
    flops = []
    seen = set()
    while True:
        ends = scan_ends(netlist, net, inverted, blocks, stages)
        if len(ends) != 1:
            what = "open" if not ends else f"forked into {len(ends)}"
            return flops, inverted, f"{what} after {len(flops)} flops"
        kind, name, inverted = ends[0]
        if kind == "port":
            if name != f"scan_out[{chain}]":
                return flops, inverted, f"ends at {name}"
            return flops, inverted, None
        if kind == "block":
            instance, index = name
            if instance in seen:
                return flops, inverted, f"loops at {instance}"
            seen.add(instance)
            master, pins = netlist.cells[instance]
            inner, inverted, fault = trace(blocks[master], index, inverted=inverted)
            flops += [f"{instance}/{flop}" for flop in inner]
            if fault:
                return flops, inverted, f"in {instance} chain {index}: {fault}"
            net = pins.get(f"scan_out[{index}]")
            if net is None:
                return flops, inverted, f"no scan_out[{index}] on {instance}"
            continue
        if name in seen:
            return flops, inverted, f"loops at {name}"
        seen.add(name)
        flops.append(name)
        inverted = not inverted
        net = netlist.cells[name][1].get("QN")
        if net is None:
            return flops, inverted, f"no QN on {name}"


def split_buses(netlist, block):
    """Connections of each instance of a block bit by bit: a bus pin's concatenation lists its
    bits from the highest down, as the block's port declarations run."""
    widths = {}
    for port in block.ports:
        match = re.match(r"(\w+)\[(\d+)\]$", port)
        if match:
            widths[match.group(1)] = max(widths.get(match.group(1), 0), int(match.group(2)) + 1)
    for name, (master, pins) in netlist.cells.items():
        if master != block.top:
            continue
        for pin, net in list(pins.items()):
            if pin not in widths:
                continue
            if net.startswith("{"):
                bits = [unescape(item) for item in re.findall(r"\\\S+\s|[^,{}\s]+", net[1:-1])]
            else:
                bits = [f"{net}[{bit}]" for bit in reversed(range(widths[pin]))]
            if len(bits) != widths[pin]:
                fail(f"{name}.{pin} has {len(bits)} bits, the block's port {widths[pin]}")
            del pins[pin]
            netlist.nets[net] = [end for end in netlist.nets.get(net, []) if end != (name, pin)]
            for bit, bit_net in zip(reversed(range(widths[pin])), bits):
                pins[f"{pin}[{bit}]"] = bit_net
                netlist.nets.setdefault(bit_net, []).append((name, f"{pin}[{bit}]"))


def cell_models(kit_dir, masters, out):
    modules = {}
    primitives = {}
    for name in KIT_FILES:
        text = open(os.path.join(kit_dir, name)).read()
        for body, module in re.findall(r"(module\s+(\w+)\s*[(;].*?endmodule)", text, re.S):
            modules[module] = body
        for body, primitive in re.findall(r"(primitive\s+(\w+)\s*\(.*?endprimitive)", text, re.S):
            primitives[primitive] = body
    # The project's own clock gate model replaces the kit's.
    icg = open(os.path.join(ROOT, "tb/models/ICGx1_ASAP7_75t_R.sv")).read()
    modules["ICGx1_ASAP7_75t_R"] = re.search(r"module\s.*?endmodule", icg, re.S).group(0)

    missing = []
    with open(out, "w") as models:
        models.write("`timescale 1ns/10ps\n\n")
        for body in primitives.values():
            models.write(body + "\n\n")
        for master in sorted(masters):
            match = CELL.match(master)
            source = f"{match.group(1)}_ASAP7_75t_R" if match else None
            if source not in modules:
                missing.append(master)
                continue
            body = re.sub(rf"\b{source}\b", master, modules[source], count=1)
            models.write("`celldefine\n" + body + "\n`endcelldefine\n\n")
    return missing


def prepare(args):
    os.makedirs(args.out, exist_ok=True)
    if os.path.exists(os.path.join(args.out, "sim.log")):
        os.remove(os.path.join(args.out, "sim.log"))
    for path in (args.netlist, args.chains) + ((args.lane_netlist, args.lane_chains) if args.lane_netlist else ()):
        if not os.path.isfile(path):
            fail(f"missing {path}")
    try:
        netlist = Netlist(args.netlist)
        lane = Netlist(args.lane_netlist) if args.lane_netlist else None
    except ValueError as error:
        fail(str(error))

    # With a hardened lane, the top level's report gives its own chains and the lane's report
    # those of each instance, whose chains sit on the top's scan ports in instance order.
    blocks = {}
    if lane:
        blocks[lane.top] = lane
        split_buses(netlist, lane)
        own = expected_lengths(args.chains, args.top_chains)
        inner = expected_lengths(args.lane_chains, args.lane_chain_count)
        instances = sorted(name for name, (master, _) in netlist.cells.items() if master == lane.top)
        if args.top_chains + len(instances) * args.lane_chain_count != CHAINS:
            fail(f"{args.top_chains} chains and {len(instances)} lanes of {args.lane_chain_count} are not {CHAINS}")
        lengths = dict(own)
        for chain in range(args.top_chains, CHAINS):
            lengths[chain] = inner[(chain - args.top_chains) % args.lane_chain_count] + args.lane_stages
    else:
        lengths = expected_lengths(args.chains)

    faults = []
    polarity = {}
    on_chain = 0
    for chain in range(CHAINS):
        flops, inverted, fault = trace(netlist, chain, blocks, stages=bool(lane and args.lane_stages))
        on_chain += len(flops)
        if fault:
            faults.append(f"chain {chain} is broken: {fault}")
        else:
            polarity[chain] = int(inverted)
            if len(flops) != lengths[chain]:
                faults.append(f"chain {chain} has {len(flops)} flops, {lengths[chain]} expected")
    scan_flops = sum(1 for master, _ in netlist.cells.values() if master.startswith("SDF"))
    if lane:
        placed = netlist.masters().get(lane.top, 0)
        scan_flops += placed * sum(1 for master, _ in lane.cells.values() if master.startswith("SDF"))
        scan_flops += placed * args.lane_chain_count * args.lane_stages
    if on_chain != scan_flops:
        faults.append(f"{scan_flops - on_chain} of {scan_flops} scan flops are on no chain")

    masters = {master for master in netlist.masters() if master not in MACROS and master not in blocks}
    if lane:
        masters |= {master for master in lane.masters() if master not in MACROS}
    kit_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
    models = os.path.join(args.out, "cells.v")
    missing = cell_models(kit_dir, masters, models)
    if missing:
        fail(f"no model for {', '.join(sorted(missing)[:5])}")

    cycles = 2 * max(lengths.values()) + MIN_COMPARED
    with open(os.path.join(args.out, "sim.f"), "w") as files:
        files.write(f"{os.path.abspath(models)}\n")
        for macro in MACROS:
            if macro in netlist.masters() or (lane and macro in lane.masters()):
                files.write(os.path.join(ROOT, "tb/models", f"{macro}.sv") + "\n")
        if lane:
            files.write(f"{os.path.abspath(args.lane_netlist)}\n")
        files.write(f"{os.path.abspath(args.netlist)}\n")
        files.write(os.path.join(ROOT, "checks/scan_shift_tb.sv") + "\n")
        files.write(f"+cycles={cycles}\n")
    with open(os.path.join(args.out, "expected.txt"), "w") as expected:
        for chain in range(CHAINS):
            expected.write(f"{chain} {lengths[chain]} {polarity.get(chain, '-')}\n")
    with open(os.path.join(args.out, "structure.txt"), "w") as structure:
        structure.write("".join(fault + "\n" for fault in faults))
    print(f"scan chains: {len(netlist.cells)} cells, {scan_flops} scan flops, {len(faults)} structural faults, "
          f"{cycles} shift cycles")


# measured delay and polarity of each chain from the per-cycle log
def measure(samples):
    results = {}
    cycles = len(samples)
    for chain in range(CHAINS):
        sent = [value >> chain & 1 for value, _ in samples]
        seen = [bits[CHAINS - 1 - chain] for _, bits in samples]
        results[chain] = None
        for delay in range(1, cycles - MIN_COMPARED + 1):
            if seen[delay] not in "01":
                continue
            flip = int(seen[delay]) ^ sent[0]
            if all(seen[t] in "01" and int(seen[t]) == sent[t - delay] ^ flip for t in range(delay, cycles)):
                results[chain] = (delay, flip)
                break
    return results


def judge(args):
    log = os.path.join(args.out, "sim.log")
    for path in (log, os.path.join(args.out, "expected.txt")):
        if not os.path.isfile(path):
            fail(f"missing {path}")
    samples = []
    for line in open(log):
        match = re.match(r"^SHIFT (\d+) ([0-9a-f]{16}) ([01xz]{64})$", line.strip())
        if match:
            if int(match.group(1)) != len(samples):
                fail(f"cycle {match.group(1)} out of order in {log}")
            samples.append((int(match.group(2), 16), match.group(3)))
    if not samples or "SHIFT DONE" not in open(log).read():
        fail(f"the simulation did not finish, see {log}")

    faults = [line.strip() for line in open(os.path.join(args.out, "structure.txt")) if line.strip()]
    measured = measure(samples)
    lengths = []
    for line in open(os.path.join(args.out, "expected.txt")):
        chain, length, polarity = line.split()
        chain, length = int(chain), int(length)
        result = measured[int(chain)]
        if result is None:
            faults.append(f"chain {chain} shifts nothing through")
            continue
        delay, flip = result
        lengths.append(delay)
        if delay != length:
            faults.append(f"chain {chain} shifts through {delay} flops, {length} expected")
        if polarity == "-":
            continue
        if flip != int(polarity):
            faults.append(f"chain {chain} has {'inverted' if flip else 'true'} output, "
                          f"{'inverted' if int(polarity) else 'true'} expected from its links")

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"scan shift: FAIL ({len(faults)} faults)")
        sys.exit(1)
    print(f"scan shift: PASS ({CHAINS} chains of {min(lengths)} to {max(lengths)} flops shift with the "
          f"expected length and polarity)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=("prepare", "judge"))
    parser.add_argument("--netlist", default="build/checks/4_place.v")
    parser.add_argument("--chains", default="build/flow/reports/scan_chains.txt")
    parser.add_argument("--out", default="build/checks/scan")
    parser.add_argument("--lane-netlist", help="netlist of the hardened lane that the top level places")
    parser.add_argument("--lane-chains", help="the lane's chain report")
    parser.add_argument("--lane-chain-count", type=int, default=12)
    parser.add_argument("--lane-stages", type=int, default=0,
                        help="plain registers that the top level puts on each lane chain")
    parser.add_argument("--top-chains", type=int, default=16, help="the top level's own chains, with a lane")
    args = parser.parse_args()
    prepare(args) if args.step == "prepare" else judge(args)


if __name__ == "__main__":
    main()
