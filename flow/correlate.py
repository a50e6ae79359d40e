#!/usr/bin/env python3
"""Global-route estimates against the extraction and the timing that sign-off makes."""

import argparse
import json
import re
import sys
from pathlib import Path

import numpy as np

LAYERS = [f"M{index}" for index in range(1, 8)]
CUTS = [f"V{index}" for index in range(1, 8)]
LONG_NET_UM = 20.0
CAP_TOLERANCE = 0.10
CAP_SHARE = 0.90
WNS_TOLERANCE_PS = 25.0
PENDING_KEYS = {"capacitance": "correlation_capacitance", "wns": "correlation_wns"}


class CannotRun(Exception):
    pass


def read_spef(path):
    """Net name -> (total capacitance in fF, summed resistance in ohms)."""
    names = {}
    nets = {}
    c_scale = 1.0
    r_scale = 1.0
    unit = {"PF": 1e3, "FF": 1.0, "NF": 1e6, "OHM": 1.0, "KOHM": 1e3}
    section = None
    current = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                _, value, name = line.split()
                c_scale = float(value) * unit[name.upper()]
            elif line.startswith("*R_UNIT"):
                _, value, name = line.split()
                r_scale = float(value) * unit[name.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*D_NET"):
                _, key, cap = line.split()
                current = names.get(key, key).replace("\\", "")
                nets[current] = [float(cap) * c_scale, 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END") or line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif section == "names" and re.match(r"\*\d+\s", line):
                key, name = line.split(maxsplit=1)
                names[key] = name.strip()
            elif line.startswith("*"):
                section = None
            elif section == "res" and line.strip():
                nets[current][1] += float(line.split()[3]) * r_scale
    return nets


def via_cuts(lef_text):
    """Via name -> cut layer, from VIA definitions in LEF or DEF text."""
    cuts = {}
    for match in re.finditer(r"^\s*VIA\s+(\S+).*?^\s*END\s+\1", lef_text, re.M | re.S):
        found = re.search(r"\bLAYER\s+(V\d)\b", match.group(0))
        if found:
            cuts[match.group(1)] = found.group(1)
    return cuts


def read_def(path, cuts, pins=None):
    """Net name -> (clock?, {layer: um}, {cut: count}) for routed nets.

    With a dictionary as pins, each net's (instance, pin) pairs are put in it as well.
    """
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    vias = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    if vias:
        for match in re.finditer(r"^\s*-\s+(\S+)(.*?);", vias.group(1), re.M | re.S):
            found = re.search(r"\b(V\d)\b", match.group(2))
            if found:
                cuts[match.group(1)] = found.group(1)
    body = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    nets = {}
    for statement in body.split(";"):
        tokens = statement.split()
        if len(tokens) < 2 or tokens[0] != "-":
            continue
        name = tokens[1].replace("\\", "")
        lengths = dict.fromkeys(LAYERS, 0.0)
        counts = dict.fromkeys(CUTS, 0)
        layer = None
        last = None
        index = 2
        while index < len(tokens):
            token = tokens[index]
            if token in ("ROUTED", "NEW", "FIXED", "COVER"):
                layer = tokens[index + 1]
                last = None
                index += 2
                continue
            if token == "RECT" or token == "VIRTUAL":
                # patches and virtual joints carry no length
                index = tokens.index(")", index) + 1
                last = None
                continue
            if token == "(" and layer is None and pins is not None:
                pins.setdefault(name, []).append((tokens[index + 1].replace("\\", ""), tokens[index + 2]))
                index += 4
                continue
            if token == "(" and layer is not None:
                end = tokens.index(")", index)
                point = tokens[index + 1:end]
                x = last[0] if last and point[0] == "*" else float(point[0])
                y = last[1] if last and point[1] == "*" else float(point[1])
                if last is not None and layer in lengths:
                    lengths[layer] += (abs(x - last[0]) + abs(y - last[1])) / units
                last = (x, y)
                index = end + 1
                continue
            if token in cuts:
                counts[cuts[token]] += 1
            index += 1
        clock = "USE CLOCK" in " ".join(tokens)
        if sum(lengths.values()) > 0:
            nets[name] = (clock, lengths, counts)
    return nets


def read_layer_rc(paths):
    """Layer -> capacitance per um, as the set_layer_rc lines of the given scripts leave it."""
    values = {}
    for path in paths:
        if not Path(path).is_file():
            continue
        for match in re.finditer(r"^set_layer_rc -layer (\S+) .*-capacitance (\S+)", Path(path).read_text(), re.M):
            values[match.group(1)] = float(match.group(2))
    return values


def read_setup(path):
    setup = {}
    for line in Path(path).read_text().splitlines():
        key, _, items = line.partition(" := ")
        setup[key] = items.split()
    return setup


def read_grt_wns(path):
    """Clock -> setup WNS in ps, from a stage summary of the flow."""
    wns = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"(\w+)\s+setup WNS\s+([-0-9.]+)", line)
        if match:
            wns[match.group(1)] = float(match.group(2))
    if not wns:
        raise CannotRun(f"{path}: no line 'CLOCK setup WNS ...'")
    return wns


def read_signoff_wns(report_path, setup_report):
    """Clock -> signed-off setup WNS in ps at SS in the functional mode, from the path groups of
    the sign-off command's setup report, once it agrees with the worst setup slack of report.json."""
    try:
        report = json.loads(Path(report_path).read_text())
    except (OSError, ValueError) as error:
        raise CannotRun(f"{report_path}: {error}")
    worst = report.get("figures", {}).get("setup_slack_func_SS_ns")
    if not isinstance(worst, (int, float)):
        raise CannotRun(f"{report_path}: no figure setup_slack_func_SS_ns")
    items = [item for item in report.get("checks", {}).get("slack", {}).get("items", [])
             if item.get("name") == "setup/func/SS"]
    if len(items) != 1 or " to " not in items[0].get("text", ""):
        raise CannotRun(f"{report_path}: no item setup/func/SS with its endpoint")
    endpoint = items[0]["text"].rsplit(" to ", 1)[1].strip()

    if not Path(setup_report).is_file():
        raise CannotRun(f"{setup_report}: missing")
    paths = []
    for block in re.split(r"\n(?=Startpoint: )", Path(setup_report).read_text()):
        group = re.search(r"^Path Group: (.+)$", block, re.M)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        slack = re.search(r"^\s*([-0-9.]+)\s+slack \((?:MET|VIOLATED)\)", block, re.M)
        # A path to an output port is a setup check against its output delay.
        check = re.search(r"library (setup|recovery) time|(output) external delay", block)
        if block.strip() and not (group and end and slack and check):
            raise CannotRun(f"{setup_report}: a path without group, endpoint, slack or check")
        if block.strip():
            kind = "setup" if check.group(2) else check.group(1)
            paths.append((group.group(1), end.group(1), float(slack.group(1)), kind))
    setups = [path for path in paths if path[3] == "setup"]
    if not setups:
        raise CannotRun(f"{setup_report}: no setup path")

    # the worst setup path of the report is the one that report.json names
    group, end, slack, _ = min(setups, key=lambda path: path[2])
    if abs(slack - worst) > 0.00006 or not endpoint.startswith(end):
        raise CannotRun(f"{setup_report} and {report_path} disagree: {slack:.4f} ns at {end} against "
                        f"{worst:.6f} ns at {endpoint}")
    wns = {}
    for group, _, slack, _ in setups:
        wns[group] = min(wns.get(group, slack), slack)
    return {group: value * 1000.0 for group, value in wns.items()}


def read_pending(path):
    rows = {}
    if not Path(path).is_file():
        return rows
    for line in Path(path).read_text().splitlines():
        if line.strip() and not line.lstrip().startswith("#"):
            key, _, reason = line.strip().partition(" ")
            rows[key] = reason.strip()
    return rows


def fit(rows, targets):
    """Least squares with every coefficient at zero or above."""
    matrix = np.array(rows, dtype=float)
    vector = np.array(targets, dtype=float)
    free = list(range(matrix.shape[1]))
    coefficients = np.zeros(matrix.shape[1])
    while free:
        solution, *_ = np.linalg.lstsq(matrix[:, free], vector, rcond=None)
        if (solution >= 0).all():
            coefficients[free] = solution
            break
        free = [column for column, value in zip(free, solution) if value > 0]
    return coefficients


def share_within(pairs, tolerance):
    inside = sum(1 for estimate, extracted in pairs if abs(estimate - extracted) <= tolerance * extracted)
    return inside / len(pairs) if pairs else 0.0


def spread(pairs):
    ratios = [estimate / extracted for estimate, extracted in pairs]
    return np.percentile(ratios, [10, 50, 90])


def write_layer_fit(path, long_nets, routed, estimated, extracted, in_force, extraction_name,
                    estimate_name="6_grt_ss.spef", design="hurley_sova", notes=()):
    # Capacitance per layer, fitted to the global-route estimates. The estimate of a net scales
    # with the layer values, and its split over the layers is taken from its routed wires, so
    # each row is that split times the estimate's own ratio to the values that made it.
    old_cap = np.array([in_force.get(layer, 0.0) for layer in LAYERS])
    cap_rows = []
    res_rows = []
    for name in long_nets:
        lengths = np.array([routed[name][1][layer] for layer in LAYERS])
        scale = estimated[name][0] / float(np.dot(lengths, old_cap))
        cap_rows.append(scale * lengths / extracted[name][0])
        res_rows.append(list(lengths) + [routed[name][2][cut] for cut in CUTS])
    layer_cap = fit(cap_rows, [1.0] * len(long_nets))
    # centred on the median, so that half the long nets are foreseen on the safe side
    layer_cap /= np.median([float(np.dot(row, layer_cap)) for row in cap_rows])
    res_values = fit(res_rows, [extracted[name][1] for name in long_nets])
    layer_res = res_values[:len(LAYERS)]
    via_res = res_values[len(LAYERS):]
    usage = {layer: sum(routed[name][1][layer] for name in long_nets) for layer in LAYERS}

    # the session's units are kilo-ohm and femtofarad
    tcl = [
        f"# Layer values of {design} for estimates before routing",
        "# Generated by flow/correlate.py from the routed layout (final.def), its extraction",
        f"# ({extraction_name}) and the global-route estimates ({estimate_name}), over {len(long_nets)} nets",
        f"# longer than {LONG_NET_UM:.0f} um. Do not edit.",
    ] + [f"# {note}" for note in notes]
    for layer, cap, res in zip(LAYERS, layer_cap, layer_res):
        if usage[layer] > 0 and cap > 0 and res > 0:
            tcl.append(f"set_layer_rc -layer {layer} -resistance {res / 1e3:.5E} -capacitance {cap:.5E}")
    for cut, res in zip(CUTS, via_res):
        if res > 0:
            tcl.append(f"set_layer_rc -via {cut} -resistance {res / 1e3:.5E}")
    length = sum(sum(routed[name][1].values()) for name in long_nets)
    cap = sum(extracted[name][0] for name in long_nets) / length
    res = sum(extracted[name][1] for name in long_nets) / length
    tcl.append(f"set_wire_rc -signal -resistance {res / 1e3:.5E} -capacitance {cap:.5E}")
    Path(path).write_text("\n".join(tcl) + "\n")
    print(f"correlate: layer values written to {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow-dir", default="build/flow")
    parser.add_argument("--signoff-dir", required=True, help="output folder of a sign-off run with the slack check")
    parser.add_argument("--setup", default="build/setup/setup.mk")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--estimate", help="SPEF of the global route, default 6_grt_ss.spef of the flow")
    parser.add_argument("--extraction", help="the sign-off command's SPEF at SS, default parasitics/SS.spef of its folder")
    parser.add_argument("--layer-rc", default="flow/hurley_sova/layer_rc.tcl", help="fitted values in force, if any")
    parser.add_argument("--fit", help="layer values to write, as Tcl")
    parser.add_argument("--design", default="hurley_sova", help="name of the block in the header of the fit")
    parser.add_argument("--note", action="append", default=[], help="a line for the header of the fit")
    parser.add_argument("--report", help="default reports/correlation.txt of the flow")
    parser.add_argument("--level", help="a level of a hierarchical design, whose rows in the pending list are "
                                        "keyed LEVEL.correlation_capacitance and LEVEL.correlation_wns")
    args = parser.parse_args()
    flow = Path(args.flow_dir)
    signoff = Path(args.signoff_dir)
    record = Path(args.report) if args.report else flow / "reports" / "correlation.txt"
    estimate_path = Path(args.estimate) if args.estimate else flow / "6_grt_ss.spef"
    extracted_path = Path(args.extraction) if args.extraction else signoff / "parasitics" / "SS.spef"

    try:
        for path in (args.setup, estimate_path, extracted_path, flow / "final.def", flow / "reports" / "6_grt_summary.txt"):
            if not Path(path).is_file():
                raise CannotRun(f"{path}: missing")
        wns_grt = read_grt_wns(flow / "reports" / "6_grt_summary.txt")
        wns_signoff = read_signoff_wns(signoff / "report.json", signoff / "timing" / "func" / "SS" / "setup.rpt")
        unmatched = [clock for clock in wns_grt if clock not in wns_signoff]
        if unmatched:
            raise CannotRun(f"the sign-off setup report has no path group {' '.join(unmatched)}")
        figures = json.loads((signoff / "report.json").read_text()).get("figures", {})
        setup = read_setup(args.setup)
        cuts = via_cuts(Path(setup["SETUP_TECH_LEF"][0]).read_text())
        estimated = read_spef(estimate_path)
        extracted = read_spef(extracted_path)
        routed = read_def(flow / "final.def", cuts)
        # A file that only sources another would leave the platform's values standing in.
        if args.fit and not read_layer_rc([args.layer_rc]):
            raise CannotRun(f"{args.layer_rc}: no set_layer_rc values, so the values in force are not known")
    except (CannotRun, OSError, KeyError, ValueError, AttributeError) as error:
        print(f"correlate: FAIL (can't run: {error})")
        sys.exit(2)

    lines = [
        "Global-route estimates against sign-off" + (f", level {args.level}" if args.level else ""),
        "",
        f"estimate: {estimate_path}",
        f"extraction: {extracted_path} (the sign-off command's own)",
        f"timing: {signoff / 'timing/func/SS/setup.rpt'} and {signoff / 'report.json'}",
    ]
    # the sign-off run must have judged this layout
    routed_length = sum(sum(entry[1].values()) for entry in routed.values())
    signed_length = figures.get("wire_length_um")
    if isinstance(signed_length, (int, float)):
        if abs(routed_length - signed_length) > 0.001 * signed_length:
            print(f"correlate: FAIL (can't run: final.def has {routed_length:.0f} um of wire, "
                  f"the sign-off run {signed_length:.0f} um; the two are not of one layout)")
            sys.exit(2)
        lines.append(f"layout: {routed_length:.0f} um of wire in final.def and in the sign-off run")
    else:
        lines.append("layout: the sign-off run has no wire length, so its layout was not compared with final.def")

    long_nets = [name for name, (_, lengths, _) in routed.items()
                 if sum(lengths.values()) > LONG_NET_UM and name in estimated and name in extracted
                 and extracted[name][0] > 0]
    lost = [name for name, (_, lengths, _) in routed.items()
            if sum(lengths.values()) > LONG_NET_UM and name not in long_nets]
    if not long_nets:
        print("correlate: FAIL (can't run: no routed net over 20 um is in both parasitic files)")
        sys.exit(2)
    signal_nets = [name for name in long_nets if not routed[name][0]]
    clock_nets = [name for name in long_nets if routed[name][0]]
    missed = {}

    def pairs_of(names):
        return [(estimated[name][0], extracted[name][0]) for name in names]

    lines += ["", f"Wire capacitance, nets over {LONG_NET_UM:.0f} um",
              "nets     count  within 10%  estimate / extraction (10th, 50th, 90th percentile)"]
    for label, names in (("all", long_nets), ("signal", signal_nets), ("clock", clock_nets)):
        if names:
            low, middle, high = spread(pairs_of(names))
            lines.append(f"{label:7}  {len(names):5}  {share_within(pairs_of(names), CAP_TOLERANCE):10.1%}  "
                         f"{low:.3f} {middle:.3f} {high:.3f}")
    if lost:
        lines.append(f"{len(lost)} routed nets over {LONG_NET_UM:.0f} um are missing from a parasitic file and count as misses")
    share = share_within(pairs_of(long_nets), CAP_TOLERANCE) * len(long_nets) / (len(long_nets) + len(lost))
    verdict = "met" if share >= CAP_SHARE else "missed"
    lines.append(f"target: {CAP_SHARE:.0%} of the nets within {CAP_TOLERANCE:.0%}; {share:.1%}, {verdict}")
    if share < CAP_SHARE:
        missed["capacitance"] = f"{share:.1%} of nets over 20 um within 10%"

    lines += ["", "Setup WNS at SS by clock",
              "clock  global route (ps)  signed off (ps)  difference (ps)"]
    for clock in sorted(wns_grt):
        difference = wns_signoff[clock] - wns_grt[clock]
        over = abs(difference) > WNS_TOLERANCE_PS
        lines.append(f"{clock:5}  {wns_grt[clock]:17.1f}  {wns_signoff[clock]:15.1f}  {difference:15.1f}"
                     + (f"  over {WNS_TOLERANCE_PS:.0f} ps" if over else ""))
        if over:
            missed.setdefault("wns", f"{clock} differs by {difference:+.1f} ps")
    lines.append(f"target: within {WNS_TOLERANCE_PS:.0f} ps for every clock; "
                 + ("missed" if "wns" in missed else "met"))

    # misses must be open items, and an open item must still miss
    rows = read_pending(args.pending)
    failures = []
    lines.append("")
    # A level's rows carry its name and a dot: the sign-off command takes a key with a colon as one
    # of its own checks.
    for target, key in PENDING_KEYS.items():
        key = f"{args.level}.{key}" if args.level else key
        if target in missed and key in rows:
            lines.append(f"open: {key} ({missed[target]}), listed in {args.pending}")
        elif target in missed:
            failures.append(f"{key} missed ({missed[target]}) and not listed in {args.pending}")
        elif key in rows:
            failures.append(f"{key} is met, so its row must leave {args.pending}")
    if args.fit:
        in_force = read_layer_rc(setup["SETUP_RC_SCRIPT"] + [args.layer_rc])
        write_layer_fit(args.fit, signal_nets, routed, estimated, extracted, in_force, extracted_path.name,
                        estimate_path.name, args.design, args.note)

    lines += [f"FAIL: {failure}" for failure in failures]
    lines.append("correlate: " + ("FAIL" if failures else "PASS"))
    record.parent.mkdir(parents=True, exist_ok=True)
    record.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
