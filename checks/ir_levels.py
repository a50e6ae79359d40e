#!/usr/bin/env python3
"""Static IR drop across the levels: the top's drop at each lane's supply pins plus the lane's own."""

import argparse
import csv
import json
import os
import re
import sys

RAILS = ("VDD", "VSS")
LANE = re.compile(r"^g_lane\[(\d+)\]\.u_lane$")


class CannotRun(Exception):
    pass


def level_drops(report):
    """Rail -> (percent, mV) of a level's own drop, from the ir items of its sign-off report."""
    try:
        checks = json.load(open(report)).get("checks", {})
    except (OSError, ValueError) as error:
        raise CannotRun(f"{report}: {error}")
    drops = {}
    for item in checks.get("ir", {}).get("items", []):
        match = re.match(r"drop/(\w+)$", item.get("name", ""))
        figures = re.match(r"([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV", item.get("text", ""))
        if match and figures:
            drops[match.group(1)] = (float(figures.group(1)), float(figures.group(3)), float(figures.group(2)))
    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        raise CannotRun(f"{report}: no ir item drop/{' or drop/'.join(missing)} with its figures")
    return drops


def supply_volts(ir_dir):
    path = os.path.join(ir_dir, "VDD.log")
    try:
        match = re.search(r"^Supply voltage\s*:\s*([0-9.eE+-]+) V", open(path).read(), re.M)
    except OSError as error:
        raise CannotRun(str(error))
    if not match or float(match.group(1)) <= 0:
        raise CannotRun(f"{path}: no supply voltage")
    return float(match.group(1))


def lane_pin_volts(ir_dir, rail, supply):
    """Lane index -> worst voltage at its pins of the rail, in the top level's analysis."""
    path = os.path.join(ir_dir, f"{rail}.voltage.csv")
    worst = {}
    try:
        with open(path) as table:
            rows = csv.DictReader(table)
            if rows.fieldnames is None or not {"Instance", "Terminal", "Voltage"} <= set(rows.fieldnames):
                raise CannotRun(f"{path}: no Instance, Terminal and Voltage columns")
            for row in rows:
                match = LANE.match(row["Instance"].replace("\\", ""))
                if not match:
                    continue
                try:
                    volts = float(row["Voltage"])
                except ValueError:
                    raise CannotRun(f"{path}: unparsed voltage {row['Voltage']!r}")
                lane = int(match.group(1))
                # The worst pin is the lowest on the supply and the highest on ground.
                drop = supply - volts if rail == "VDD" else volts
                worst[lane] = max(worst.get(lane, drop), drop)
    except OSError as error:
        raise CannotRun(str(error))
    return worst


def lane_watts(top_dir, lanes):
    """Lane index -> power that the top level's drop analysis draws at the instance, in watts.

    The drop analysis sets each instance's power from a list in its script (ir/RAIL.tcl); a
    hardened block gets its own sign-off run's power there, while the power table
    (power/instances.tsv) gives it only what its Liberty model states. The list is read for each
    rail, and its sum must be the total power that the analysis's log reports, within 1%, so that
    the list read is the one that the analysis drew.
    """
    found = {}
    for rail in RAILS:
        script = os.path.join(top_dir, "ir", f"{rail}.tcl")
        log = os.path.join(top_dir, "ir", f"{rail}.log")
        try:
            text = open(script).read()
            total = re.search(r"^Total power\s*:\s*([0-9.eE+-]+) W", open(log).read(), re.M)
        except OSError as error:
            raise CannotRun(str(error))
        listed = re.search(r"^set ::so::watts \[list (.*?)\]$", text, re.M)
        if not listed:
            raise CannotRun(f"{script}: no list of the instances' power")
        pairs = re.findall(r'"([^"]*)" "([^"]*)"', listed.group(1))
        if not pairs:
            raise CannotRun(f"{script}: the list of the instances' power is empty")
        try:
            watts = {name.replace("\\", ""): float(value) for name, value in pairs}
        except ValueError as error:
            raise CannotRun(f"{script}: unparsed power ({error})")
        if not total:
            raise CannotRun(f"{log}: no total power")
        listed_sum, reported = sum(watts.values()), float(total.group(1))
        # The log gives three digits.
        if abs(listed_sum - reported) > 0.01 * reported:
            raise CannotRun(f"{script} lists {1000 * listed_sum:.2f} mW, but its analysis reports "
                            f"{1000 * reported:.2f} mW in {log}")
        for name, value in watts.items():
            match = LANE.match(name)
            if not match:
                continue
            index = int(match.group(1))
            if rail != RAILS[0] and found.get(index) != value:
                raise CannotRun(f"{script}: lane {index} draws {value} W, but {found.get(index)} W on {RAILS[0]}")
            found[index] = value
    missing = [index for index in range(lanes) if index not in found]
    if missing:
        raise CannotRun(f"the top level's drop analysis names no power for lanes {missing}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-dir", default="build/signoff/hurley_sova_x4", help="the top level's sign-off run")
    parser.add_argument("--lane-dir", default="build/signoff/sova_lane", help="the lane's sign-off run")
    parser.add_argument("--lanes", type=int, default=4)
    parser.add_argument("--limit", type=float, default=3.0, help="the block's drop per rail in percent")
    parser.add_argument("--out", help="report file")
    args = parser.parse_args()

    try:
        top = level_drops(os.path.join(args.top_dir, "report.json"))
        lane = level_drops(os.path.join(args.lane_dir, "report.json"))
        supply = supply_volts(os.path.join(args.top_dir, "ir"))
        at_pins = {rail: lane_pin_volts(os.path.join(args.top_dir, "ir"), rail, supply) for rail in RAILS}
        for rail in RAILS:
            if sorted(at_pins[rail]) != list(range(args.lanes)):
                raise CannotRun(f"{args.top_dir}/ir/{rail}.voltage.csv has pins of lanes {sorted(at_pins[rail])}, "
                                f"not 0 to {args.lanes - 1}")
        # A lane that draws nothing in the top's analysis leaves its pins at the supply, which
        # measures nothing.
        watts = lane_watts(args.top_dir, args.lanes)
        idle = [index for index in range(args.lanes) if watts[index] <= 0]
        if idle:
            raise CannotRun(f"the top level's drop analysis draws no power at lanes {idle}, so its drop at their "
                            f"pins ({', '.join(f'{1000 * at_pins[rail][index]:.3f} mV' for index in idle for rail in RAILS)}) "
                            "is not measured")
    except CannotRun as error:
        print(f"ir levels: FAIL (can't run: {error})")
        sys.exit(2)

    lines = [f"supply {1000 * supply:.0f} mV; lanes drawing {', '.join(f'{1000 * watts[index]:.1f}' for index in range(args.lanes))} mW "
             "in the top level's analysis; each level's own drop as its sign-off run gives it:"]
    for rail in RAILS:
        lines.append(f"  {rail}: top level {top[rail][0]:.2f}% ({top[rail][1]:.2f} mV, limit {top[rail][2]:g}%), "
                     f"lane {lane[rail][0]:.2f}% ({lane[rail][1]:.2f} mV, limit {lane[rail][2]:g}%)")
    lines += ["", "lane  rail  top at pins (mV)  lane (mV)  sum (mV)  sum (%)  left of the block's 3% (%)"]
    faults = []
    worst = 0.0
    for index in range(args.lanes):
        for rail in RAILS:
            pins_mv = 1000.0 * at_pins[rail][index]
            total_mv = pins_mv + lane[rail][1]
            percent = 100.0 * total_mv / (1000.0 * supply)
            worst = max(worst, percent)
            lines.append(f"{index:4}  {rail:4}  {pins_mv:16.2f}  {lane[rail][1]:9.2f}  {total_mv:8.2f}  {percent:7.2f}  "
                         f"{args.limit - percent:26.2f}")
            if percent > args.limit:
                faults.append(f"lane {index} {rail}: {percent:.2f}% over {args.limit:g}%")
    lines += [f"FAIL {fault}" for fault in faults]
    lines.append("ir levels: " + (f"FAIL ({len(faults)} rails over)" if faults else
                                  f"PASS (at most {worst:.2f}% of {args.limit:g}% at a lane's cells)"))
    if args.out:
        os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
        open(args.out, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
