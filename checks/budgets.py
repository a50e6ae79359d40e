#!/usr/bin/env python3
"""The lane's port budgets against what the top level takes outside the lane, at every instance."""

import argparse
import fnmatch
import json
import math
import os
import re
import subprocess
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


class CannotRun(Exception):
    pass


def lane_budgets(config, sdc, mode):
    """A function from a lane pin's name and direction to its (min, max) budget in ps, after checking
    that the configuration and the SDC give every pin the same budgets."""
    try:
        ports = [entry for entry in tomllib.load(open(config, "rb")).get("timing", {}).get("port", [])
                 if mode in entry.get("modes", [mode])]
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise CannotRun(f"{config}: {error}")
    if not ports or ports[0].get("name") != "*":
        raise CannotRun(f"{config}: the first [[timing.port]] entry for {mode} must be '*'")

    def configured(pin, direction):
        low, high = None, None
        for entry in ports:
            values = entry.get(f"{direction}_ns")
            if values is None or not fnmatch.fnmatchcase(pin, entry["name"]):
                continue
            low = 1000.0 * values[0] if low is None else min(low, 1000.0 * values[0])
            high = 1000.0 * values[1] if high is None else max(high, 1000.0 * values[1])
        return low, high

    # Each delay line of the lane's SDC names its ports by pattern; a later line overrides an
    # earlier one for the ports that both name.
    try:
        text = open(sdc).read()
    except OSError as error:
        raise CannotRun(f"{sdc}: {error}")
    lines = []
    for line in text.splitlines():
        if not re.match(r"\s*set_(input|output)_delay\b", line):
            continue
        match = re.match(r"\s*set_(input|output)_delay \{\*\}\$clk_edge -(min|max) ([-0-9.]+) \[get_ports \{([^}]*)\}\]\s*$", line)
        if not match:
            raise CannotRun(f"{sdc}: unparsed delay line '{line.strip()}'")
        lines.append((match.group(1), match.group(2), float(match.group(3)), match.group(4).split()))

    def written(pin, direction, bound):
        value = None
        for kind, which, delay, patterns in lines:
            if kind == direction and which == bound and any(fnmatch.fnmatchcase(pin, pattern) for pattern in patterns):
                value = delay
        return value

    def budget(pin, direction):
        want = configured(pin, direction)
        have = (written(pin, direction, "min"), written(pin, direction, "max"))
        if None in want or None in have:
            raise CannotRun(f"{pin}: no {direction} budget in {config if None in want else sdc}")
        if want != have:
            raise CannotRun(f"{sdc} gives {pin} {have[0]:g} to {have[1]:g} ps and {config} {want[0]:g} to {want[1]:g} ps")
        return want

    return budget


def uncertainty(sdc):
    text = open(sdc).read()
    values = {}
    for check, value in re.findall(r"^set_clock_uncertainty -(setup|hold) ([0-9.]+) \[get_clocks clk\]", text, re.M):
        values[check] = float(value)
    if set(values) != {"setup", "hold"}:
        raise CannotRun(f"{sdc}: no setup and hold uncertainty of clk")
    return values


def lane_arrival(report, mode, corner):
    """Mean clock arrival at the lane's registers from its clock pin, in ps, as its sign-off gives it."""
    try:
        figures = json.load(open(report)).get("figures", {})
    except (OSError, ValueError) as error:
        raise CannotRun(f"{report}: {error}")
    key = f"clock_arrival_clk_{mode}_{corner.upper()}_ns"
    if not isinstance(figures.get(key), (int, float)):
        raise CannotRun(f"{report}: no figure {key}")
    return 1000.0 * figures[key]


def number(text):
    value = float(text)
    return value if math.isfinite(value) and abs(value) < 1e20 else None


def read_pins(path):
    period = None
    pins = []
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "period":
            period = float(fields[1])
        elif fields[0] == "pin" and len(fields) == 12:
            values = [number(field) for field in fields[4:]]
            pins.append((fields[1], fields[2], fields[3], values))
        else:
            raise CannotRun(f"{path}: unparsed line {line.strip()[:80]}")
    if period is None or not pins:
        raise CannotRun(f"{path}: no period or no lane pins")
    return period, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spef", required=True, help="the top level's extraction, or none")
    parser.add_argument("--lane-lib", required=True, help="the lane's Liberty model at this corner")
    parser.add_argument("--lane-report", required=True, help="report.json of the lane's sign-off run")
    parser.add_argument("--corner", choices=("ss", "ff"), required=True)
    parser.add_argument("--setup-dir", default="build/setup")
    parser.add_argument("--top-sdc", default="constraints/func.sdc")
    parser.add_argument("--lane-sdc", default="constraints/sova_lane/func.sdc")
    parser.add_argument("--lane-config", default="signoff/sova_lane.toml")
    parser.add_argument("--out", required=True, help="folder of the reports")
    parser.add_argument("--threads", default="4")
    args = parser.parse_args()
    mode = "func"
    name = f"budgets {args.corner.upper()}"
    os.makedirs(args.out, exist_ok=True)
    pins_path = os.path.join(args.out, f"lane_pins_{args.corner}.tsv")
    log_path = os.path.join(args.out, f"budgets_{args.corner}.log")

    try:
        inputs = [args.top_netlist, args.lane_lib, args.top_sdc, args.lane_sdc, args.lane_config]
        if args.top_spef != "none":
            inputs.append(args.top_spef)
        for path in inputs:
            if not os.path.isfile(path):
                raise CannotRun(f"missing {path}")
        budget = lane_budgets(args.lane_config, args.lane_sdc, mode)
        margins = uncertainty(args.top_sdc)
        internal = lane_arrival(args.lane_report, mode, args.corner)
        if os.path.exists(pins_path):
            os.remove(pins_path)
        environment = dict(os.environ, SETUP_DIR=args.setup_dir, CORNER=args.corner, LANE_LIB=args.lane_lib,
                           TOP_NETLIST=args.top_netlist, TOP_SPEF=args.top_spef, MODE_SDC=args.top_sdc, OUT=pins_path)
        with open(log_path, "w") as log:
            status = subprocess.run(["sta", "-no_splash", "-threads", args.threads, "-exit",
                                     os.path.join(ROOT, "checks/budgets.tcl")],
                                    env=environment, stdout=log, stderr=subprocess.STDOUT, timeout=1800).returncode
        if status != 0 or not os.path.isfile(pins_path):
            raise CannotRun(f"the timing session stopped (exit {status}, see {log_path})")
        period, pins = read_pins(pins_path)
        budgets = {(pin, direction): budget(pin, direction) for _, pin, direction, _ in pins if pin != "clk"}
    except (CannotRun, subprocess.TimeoutExpired) as error:
        print(f"{name}: FAIL (can't run: {error})")
        sys.exit(2)

    groups = {}
    for (pin, direction), values in sorted(budgets.items()):
        groups.setdefault((direction, values), []).append(pin)
    print(f"lane budgets (ps), counted from the lane registers' mean clock arrival, {internal:.1f} ps behind its clock pin:")
    for (direction, values), names in sorted(groups.items()):
        print(f"  {direction} {values[0]:g} to {values[1]:g}: {len(names)} pins ({', '.join(sorted({name.split('[')[0] for name in names}))})")
    if args.top_spef == "none":
        print("parasitics: none read, so the figures below are estimates without wires")

    lanes = sorted({lane for lane, *_ in pins})
    clock = {lane: values for lane, pin, _, values in pins if pin == "clk"}
    faults = []
    rows = []
    by_group = {}
    untimed = []
    if args.top_spef == "none":
        faults.append("no parasitics read")
    if len(lanes) != 4:
        faults.append(f"{len(lanes)} lane instances, 4 expected")
    for lane in lanes:
        if lane not in clock or None in clock[lane][:3:2]:
            faults.append(f"{lane} has no clock arrival")
            continue
        mean = (clock[lane][0] + clock[lane][2]) / 2.0 + internal
        worst = {"input max": None, "input min": None, "output max": None, "output min": None}
        for _, pin, direction, values in (entry for entry in pins if entry[0] == lane and entry[1] != "clk"):
            arrival_min = [value for value in values[0:2] if value is not None]
            arrival_max = [value for value in values[2:4] if value is not None]
            slack_min = values[4:6]
            slack_max = values[6:8]
            if direction == "input":
                if not arrival_max:
                    untimed.append(f"{lane}/{pin} (constant)")
                    continue
                taken = (max(arrival_max) - mean, min(arrival_min) - mean)
                low, high = budgets[(pin, direction)]
                checks = (("input max", taken[0], taken[0] <= high), ("input min", taken[1], taken[1] >= low))
            else:
                required_max = [values[2 + x] + slack_max[x] for x in (0, 1)
                                if values[2 + x] is not None and slack_max[x] is not None]
                required_min = [values[x] - slack_min[x] for x in (0, 1)
                                if values[x] is not None and slack_min[x] is not None]
                if not required_max or not required_min:
                    faults.append(f"{lane}/{pin} is not timed at the top level")
                    continue
                taken = (mean + period - margins["setup"] - min(required_max), mean + margins["hold"] - max(required_min))
                low, high = budgets[(pin, direction)]
                checks = (("output max", taken[0], taken[0] <= high), ("output min", taken[1], taken[1] >= low))
            group = by_group.setdefault((direction, (low, high)), [None, None])
            if group[0] is None or taken[0] > group[0][0]:
                group[0] = (taken[0], f"{lane}/{pin}")
            if group[1] is None or taken[1] < group[1][0]:
                group[1] = (taken[1], f"{lane}/{pin}")
            for key, value, ok in checks:
                if worst[key] is None or (value > worst[key][0] if key.endswith("max") else value < worst[key][0]):
                    worst[key] = (value, pin)
                if not ok:
                    faults.append(f"{lane}/{pin} {key} {value:.1f} ps")
        rows.append((lane, mean, worst))

    lines = ["lane                clock mean  input max   input min   output max  output min"]
    for lane, mean, worst in rows:
        cells = [f"{worst[key][0]:10.1f}" if worst[key] else "      none" for key in worst]
        lines.append(f"{lane:18}  {mean:10.1f}  " + "  ".join(cells))
    for (direction, (low, high)), (most, least) in sorted(by_group.items()):
        lines.append(f"budget {direction} {low:g} to {high:g} ps: taken up to {most[0]:.1f} at {most[1]}, "
                     f"down to {least[0]:.1f} at {least[1]}")
    for lane, _, worst in rows:
        for key, found in worst.items():
            if found:
                lines.append(f"{lane} {key}: {found[0]:.1f} ps at {found[1]}")
    if untimed:
        lines.append(f"not judged, held constant in this mode: {', '.join(sorted(set(pin.split('/')[-1] for pin in untimed)))}")
    over = {}
    for fault in faults:
        match = re.match(r"g_lane\[\d\]\.u_lane/(\w+)\S* (input|output) (max|min) ", fault)
        if match:
            key = f"{match.group(1)} {match.group(2)} {match.group(3)}"
            over[key] = over.get(key, 0) + 1
    if over:
        lines.append("pins over budget: " + ", ".join(f"{key} {count}" for key, count in sorted(over.items())))

    # at most five faults of each lane, and the count of the rest
    shown = {}
    for fault in faults:
        lane = fault.split("/")[0] if fault.startswith("g_lane") else ""
        shown[lane] = shown.get(lane, 0) + 1
        if shown[lane] <= 5:
            lines.append(f"FAIL {fault}")
    hidden = sum(max(0, count - 5) for count in shown.values())
    if hidden:
        lines.append(f"FAIL and {hidden} more pins")
    lines.append(f"{name}: " + (f"FAIL ({len(faults)} faults)" if faults else "PASS"))
    open(os.path.join(args.out, f"budgets_{args.corner}.txt"), "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
