#!/usr/bin/env python3
"""Layer values and capacitance model of one level fitted to several of its layouts together."""

import argparse
import math
import re
import sys
import types
from pathlib import Path

import numpy as np

import capacitance_model as model
import correlate


def read_layout(flow, signoff, cuts):
    routed = correlate.read_def(Path(flow) / "final.def", dict(cuts))
    estimated = correlate.read_spef(Path(flow) / "6_grt_estimate_ss.spef")
    extracted = correlate.read_spef(Path(signoff) / "parasitics" / "SS.spef")
    return routed, estimated, extracted


def model_rows(flow, signoff, tech_lef, priced_with, price_at, least_um):
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", (Path(flow) / "6_grt.def").read_text()).group(1))
    args = types.SimpleNamespace(guides=str(Path(flow) / "6_grt.guide"),
                                 clock_nets=str(Path(flow) / "6_grt_clock_nets.txt"), tech_lef=tech_lef,
                                 units=units, priced_with=priced_with, price_at=price_at)
    guides, clocks, maps, gcell, units = model.load(args)
    estimate = model.Spef(Path(flow) / "6_grt_estimate_ss.spef").nets
    estimate = model.repriced(estimate, model.repricing(args, estimate, guides, gcell, units))
    extracted = model.Spef(Path(signoff) / "parasitics" / "SS.spef").nets
    common = {name: entry for name, entry in estimate.items()
              if name in extracted and entry[1] > 0 and extracted[name][1] > 0}
    rows = model.rows_of(common, guides, clocks, maps, gcell, units)
    names = sorted(name for name, (_, length) in rows.items() if length >= least_um)
    matrix = np.array([rows[name][0] for name in names])
    target = np.array([math.log(extracted[name][1] / common[name][1]) for name in names])
    unrouted = [extracted[name][1] / entry[1] for name, entry in common.items() if name not in rows]
    return matrix, target, unrouted


def within(coefficients, matrix, target):
    return float(np.mean(np.abs(np.exp(matrix @ coefficients - target) - 1) <= 0.1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", nargs=3, action="append", required=True, metavar=("FLOW", "SIGNOFF", "LABEL"),
                        help="a layout's flow folder, its sign-off run and its name in the header")
    parser.add_argument("--setup", required=True)
    parser.add_argument("--in-force", required=True, help="layer values that every layout was built with")
    parser.add_argument("--out", required=True, help="folder for layer_rc.tcl and capacitance_model.txt")
    parser.add_argument("--design", required=True)
    parser.add_argument("--least-um", type=float, default=10.0)
    parser.add_argument("--note", action="append", default=[])
    args = parser.parse_args()
    if len(args.layout) < 2:
        parser.error("give two layouts or more")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    labels = [label for _, _, label in args.layout]
    try:
        setup = correlate.read_setup(args.setup)
        rc_script = setup["SETUP_RC_SCRIPT"]
        tech_lef = setup["SETUP_TECH_LEF"][0]
        in_force = correlate.read_layer_rc(rc_script + [args.in_force])
        if not correlate.read_layer_rc([args.in_force]):
            raise ValueError(f"{args.in_force}: no set_layer_rc values")
        cuts = correlate.via_cuts(Path(tech_lef).read_text())

        # layer values over the long signal nets of every layout, each net keyed by its layout
        long_nets, routed, estimated, extracted = [], {}, {}, {}
        for flow, signoff, label in args.layout:
            layout_routed, layout_estimated, layout_extracted = read_layout(flow, signoff, cuts)
            for name, (clock, lengths, _) in layout_routed.items():
                if (not clock and sum(lengths.values()) > correlate.LONG_NET_UM and name in layout_estimated
                        and layout_extracted.get(name, (0.0,))[0] > 0):
                    key = f"{label}:{name}"
                    long_nets.append(key)
                    routed[key] = layout_routed[name]
                    estimated[key] = layout_estimated[name]
                    extracted[key] = layout_extracted[name]
        layer_rc = out / "layer_rc.tcl"
        correlate.write_layer_fit(layer_rc, long_nets, routed, estimated, extracted, in_force,
                                  "SS.spef of each", "6_grt_estimate_ss.spef of each", args.design,
                                  [f"Fitted by flow/pooled_fit.py to the layouts of {', '.join(labels)} together."]
                                  + args.note)

        # model on every layout's estimate priced at the new values
        parts = [model_rows(flow, signoff, tech_lef, rc_script + [args.in_force], rc_script + [str(layer_rc)],
                             args.least_um) for flow, signoff, _ in args.layout]
    except (OSError, ValueError, KeyError, IndexError, AttributeError) as error:
        sys.exit(f"pooled fit: {error}")
    matrix = np.vstack([part[0] for part in parts])
    target = np.concatenate([part[1] for part in parts])
    coefficients = model.solve(matrix, target)
    inside = within(coefficients, matrix, target)
    # each layout foreseen by a fit to the others
    held_out = []
    for index, (part_matrix, part_target, _) in enumerate(parts):
        others = [part for other, part in enumerate(parts) if other != index]
        fitted = model.solve(np.vstack([part[0] for part in others]), np.concatenate([part[1] for part in others]))
        held_out.append(f"{labels[index]} {within(fitted, part_matrix, part_target):.1%}")
    unrouted = float(np.median([ratio for part in parts for ratio in part[2]]))

    original = Path(model.__file__).read_text()
    formula = re.findall(r'^\s*"(# ln\(.*?|#   .*?)",?$', original, re.M)
    lines = [
        f"# Capacitance model of {args.design}'s global-route estimates",
        "# Generated by flow/pooled_fit.py from the guides, estimates (6_grt_estimate_ss.spef) and",
        f"# sign-off extractions of the layouts of {', '.join(labels)} together, over {len(target)} nets",
        f"# with {args.least_um:g} um of guides or more. It foresees {inside:.1%} of them within 10%. Each layout is",
        f"# foreseen by a fit to the others at: {', '.join(held_out)}. Do not edit.",
    ] + [f"# {note}" for note in args.note] + [
        "# Before the fit, each estimate is priced at the values of layer_rc.tcl beside this file by each",
        "# net's guides.",
        "#",
    ] + formula + ["# layer  " + "  ".join(model.LAYER_TERMS)]
    terms = len(model.LAYER_TERMS)
    for index, layer in enumerate(model.LAYERS):
        lines.append(f"{layer} " + " ".join(f"{value:.5f}" for value in coefficients[terms * index:terms * (index + 1)]))
    for index, name in enumerate(model.SCALARS):
        lines.append(f"{name} {coefficients[terms * len(model.LAYERS) + index]:.5f}")
    lines.append(f"unrouted {unrouted:.5f}")
    (out / "capacitance_model.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines[1:5]))


if __name__ == "__main__":
    main()
