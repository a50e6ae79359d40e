#!/usr/bin/env python3
"""Wire capacitance of the global route, rescaled for what lies next to each wire."""

import argparse
import math
import re
import sys
from collections import Counter
from pathlib import Path

import numpy as np

from correlate import read_layer_rc

LAYERS = [f"M{index}" for index in range(2, 8)]
LAYER_TERMS = ["base", "same", "below", "above", "around", "clock"]
SCALARS = ["clock", "fanout", "size", "per_um", "loads_per_um", "spread", "boxes_per_um"]
# demand around a wire, gcells either side
AROUND = 3
RIDGE = 0.1
# Factors outside this range are taken as a fault of the features, not of the wire.
LOWEST = 0.7
HIGHEST = 1.4


def read_guides(path):
    """Net name -> list of (layer, x0, y0, x1, y1) in database units."""
    guides = {}
    current = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if len(words) == 5 and current is not None:
                guides[current].append((words[4], int(words[0]), int(words[1]), int(words[2]), int(words[3])))
            elif len(words) == 1 and words[0] not in "()":
                current = words[0].replace("\\", "")
                guides[current] = []
    if not guides:
        raise ValueError(f"{path}: no guides")
    return guides


def read_pitches(lef_path):
    pitches = {}
    for match in re.finditer(r"^LAYER\s+(\S+)(.*?)^END\s+\1", Path(lef_path).read_text(), re.M | re.S):
        found = re.search(r"^\s*PITCH\s+([\d.]+)", match.group(2), re.M)
        if found:
            pitches[match.group(1)] = float(found.group(1))
    missing = [layer for layer in LAYERS if layer not in pitches]
    if missing:
        raise ValueError(f"{lef_path}: no pitch for {' '.join(missing)}")
    return pitches


def gcell_size(guides):
    sides = Counter()
    for boxes in list(guides.values())[:2000]:
        for _, x0, y0, x1, y1 in boxes:
            sides[min(x1 - x0, y1 - y0)] += 1
    return sides.most_common(1)[0][0]


def demand_maps(guides, gcell, pitches, units):
    """Layer -> wires of all nets through each gcell over the tracks across it."""
    width = max(box[3] for boxes in guides.values() for box in boxes) // gcell + 1
    height = max(box[4] for boxes in guides.values() for box in boxes) // gcell + 1
    counts = {layer: np.zeros((width, height)) for layer in LAYERS}
    for boxes in guides.values():
        for layer, x0, y0, x1, y1 in boxes:
            if layer in counts and max(x1 - x0, y1 - y0) > gcell:
                counts[layer][x0 // gcell:(x1 - 1) // gcell + 1, y0 // gcell:(y1 - 1) // gcell + 1] += 1
    tracks = {layer: gcell / units / pitches[layer] for layer in LAYERS}
    demand = {layer: counts[layer] / tracks[layer] for layer in LAYERS}
    around = {layer: window_mean(demand[layer], AROUND) for layer in LAYERS}
    return demand, around, tracks


def window_mean(values, reach):
    """Mean over the square of 2 * reach + 1 gcells around each gcell."""
    side = 2 * reach + 1
    padded = np.pad(values, reach, mode="edge")
    sums = np.pad(padded.cumsum(0).cumsum(1), ((1, 0), (1, 0)))
    return (sums[side:, side:] - sums[:-side, side:] - sums[side:, :-side] + sums[:-side, :-side]) / side ** 2


def net_features(boxes, demand, around, tracks, gcell, units):
    """Guide length by layer (um); by layer the demand of other nets on it, below, above and in the
    gcells around; and the net's spread and guide count."""
    lengths = dict.fromkeys(LAYERS, 0.0)
    same = dict.fromkeys(LAYERS, 0.0)
    below = dict.fromkeys(LAYERS, 0.0)
    above = dict.fromkeys(LAYERS, 0.0)
    nearby = dict.fromkeys(LAYERS, 0.0)
    for layer in LAYERS:
        cells = []
        for box_layer, x0, y0, x1, y1 in boxes:
            if box_layer != layer or max(x1 - x0, y1 - y0) <= gcell:
                continue
            lengths[layer] += (max(x1 - x0, y1 - y0) - gcell) / units
            cells.append((slice(x0 // gcell, (x1 - 1) // gcell + 1), slice(y0 // gcell, (y1 - 1) // gcell + 1)))
        if not cells:
            continue
        index = LAYERS.index(layer)

        def mean(maps, name):
            values = np.concatenate([maps[name][cell].ravel() for cell in cells])
            return float(values.mean())

        # the net's own wire is one track of the count
        same[layer] = max(mean(demand, layer) - 1.0 / tracks[layer], 0.0)
        below[layer] = mean(demand, LAYERS[index - 1]) if index > 0 else 0.0
        above[layer] = mean(demand, LAYERS[index + 1]) if index + 1 < len(LAYERS) else 0.0
        nearby[layer] = mean(around, layer)
    if boxes:
        xs = [box[1] for box in boxes] + [box[3] for box in boxes]
        ys = [box[2] for box in boxes] + [box[4] for box in boxes]
        spread = (max(xs) - min(xs) + max(ys) - min(ys)) / units
    else:
        spread = 0.0
    return lengths, same, below, above, nearby, spread, len(boxes)


def row(features, clock, fanout, capacitance):
    lengths, same, below, above, nearby, spread, count = features
    total = sum(lengths.values())
    clock = 1.0 if clock else 0.0
    values = []
    for layer in LAYERS:
        share = lengths[layer] / total
        values += [share, share * same[layer], share * below[layer], share * above[layer], share * nearby[layer],
                   share * clock]
    # Short nets carry the wiring inside the pins' gcells, which the guides count as no length.
    return values + [clock, math.log1p(fanout), math.log(max(capacitance, 1e-3)), 1.0 / total,
                     math.log1p(fanout) / total, min(spread / total, 2.0), count / total]


class Spef:
    """The lines of a SPEF file, with each net's name, total capacitance in fF and fanout."""

    def __init__(self, path):
        self.lines = Path(path).read_text().splitlines(keepends=True)
        names = {}
        unit = {"PF": 1e3, "FF": 1.0}
        self.scale = 1.0
        self.nets = {}
        current = None
        section = None
        for number, line in enumerate(self.lines):
            if line.startswith("*C_UNIT"):
                _, value, name = line.split()
                self.scale = float(value) * unit[name.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*D_NET"):
                _, key, total = line.split()
                current = names.get(key, key).replace("\\", "")
                self.nets[current] = [number, float(total) * self.scale, 0]
                section = None
            elif line.startswith("*CONN"):
                section = "conn"
            elif section == "names" and re.match(r"\*\d+\s", line):
                key, name = line.split(maxsplit=1)
                names[key] = name.strip()
            elif section == "conn" and (line.startswith("*I") or line.startswith("*P")):
                words = line.split()
                # loads: cell inputs and output ports
                if (words[0] == "*I" and words[2] == "I") or (words[0] == "*P" and words[2] == "O"):
                    self.nets[current][2] += 1
            elif line.startswith("*"):
                section = None
        if not self.nets:
            raise ValueError(f"{path}: no nets")

    def write(self, path, factors):
        out = []
        index = 0
        starts = {entry[0]: factors.get(name, 1.0) for name, entry in self.nets.items()}
        factor = 1.0
        in_cap = False
        while index < len(self.lines):
            line = self.lines[index]
            if index in starts:
                factor = starts[index]
                head, key, total = line.split()
                line = f"{head} {key} {float(total) * factor:.6g}\n"
                in_cap = False
            elif line.startswith("*CAP"):
                in_cap = True
            elif line.startswith("*"):
                in_cap = False
            elif in_cap and line.strip():
                words = line.split()
                words[-1] = f"{float(words[-1]) * factor:.6g}"
                line = " ".join(words) + "\n"
            out.append(line)
            index += 1
        Path(path).write_text("".join(out))


def read_model(path):
    layers = {}
    scalars = {}
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if words[0] in LAYERS and len(words) == len(LAYER_TERMS) + 1:
            layers[words[0]] = [float(value) for value in words[1:]]
        elif len(words) == 2:
            scalars[words[0]] = float(words[1])
        else:
            raise ValueError(f"{path}: can't read '{line}'")
    missing = [name for name in LAYERS + SCALARS + ["unrouted"] if name not in layers and name not in scalars]
    if missing:
        raise ValueError(f"{path}: no value for {' '.join(missing)}")
    coefficients = [value for layer in LAYERS for value in layers[layer]] + [scalars[name] for name in SCALARS]
    return np.array(coefficients), scalars["unrouted"]


def load(args):
    guides = read_guides(args.guides)
    clocks = set(Path(args.clock_nets).read_text().replace("\\", "").split())
    units = args.units
    gcell = gcell_size(guides)
    demand, around, tracks = demand_maps(guides, gcell, read_pitches(args.tech_lef), units)
    return guides, clocks, (demand, around, tracks), gcell, units


def rows_of(nets, guides, clocks, maps, gcell, units):
    """Net name -> (model row, guide length in um) for nets with a wire longer than a gcell."""
    rows = {}
    for name, (_, capacitance, fanout) in nets.items():
        features = net_features(guides.get(name, []), *maps, gcell, units)
        length = sum(features[0].values())
        if length > 0:
            rows[name] = (row(features, name in clocks, fanout, capacitance), length)
    return rows


def repricing(args, nets, guides, gcell, units):
    """Net name -> factor that takes an estimate made with the layer values of --priced-with to those of
    --price-at, by the split of the net's guides over the layers. Nets with no guide longer than a
    gcell take the factor of all guides together."""
    if not args.priced_with:
        return {name: 1.0 for name in nets}
    before = read_layer_rc(args.priced_with)
    after = read_layer_rc(args.price_at)
    missing = [layer for layer in LAYERS if not before.get(layer) or not after.get(layer)]
    if missing:
        raise ValueError(f"no capacitance for {' '.join(missing)} in --priced-with or --price-at")
    lengths = {}
    for name in nets:
        lengths[name] = dict.fromkeys(LAYERS, 0.0)
        for layer, x0, y0, x1, y1 in guides.get(name, []):
            if layer in lengths[name] and max(x1 - x0, y1 - y0) > gcell:
                lengths[name][layer] += (max(x1 - x0, y1 - y0) - gcell) / units

    def priced(values, split):
        return sum(split[layer] * values[layer] for layer in LAYERS)

    total = {layer: sum(split[layer] for split in lengths.values()) for layer in LAYERS}
    overall = priced(after, total) / priced(before, total)
    return {name: priced(after, split) / priced(before, split) if priced(before, split) > 0 else overall
            for name, split in lengths.items()}


def repriced(nets, factors):
    return {name: [line, capacitance * factors[name], fanout] for name, (line, capacitance, fanout) in nets.items()}


def apply(args):
    coefficients, unrouted = read_model(args.model)
    guides, clocks, maps, gcell, units = load(args)
    spefs = [Spef(path) for path in args.spef_in]
    prices = repricing(args, spefs[0].nets, guides, gcell, units)
    rows = rows_of(repriced(spefs[0].nets, prices), guides, clocks, maps, gcell, units)
    factors = {name: unrouted for name in spefs[0].nets}
    for name, (values, _) in rows.items():
        factors[name] = min(max(math.exp(float(np.dot(values, coefficients))), LOWEST), HIGHEST)
    factors = {name: factor * prices[name] for name, factor in factors.items()}
    for spef, path in zip(spefs, args.spef_out):
        spef.write(path, factors)
    spread = np.percentile(list(factors.values()), [10, 50, 90])
    print(f"capacitance model: {len(rows)} nets rescaled by their routes, {len(factors) - len(rows)} by "
          f"{unrouted:.3f}; factors {spread[0]:.3f} / {spread[1]:.3f} / {spread[2]:.3f} (10th, 50th, 90th percentile)")
    if args.priced_with:
        spread = np.percentile(list(prices.values()), [10, 50, 90])
        print(f"capacitance model: estimate priced again at the values of {' '.join(args.price_at)}, factors "
              f"{spread[0]:.3f} / {spread[1]:.3f} / {spread[2]:.3f} (10th, 50th, 90th percentile), included above")


def solve(matrix, target):
    """Ridge in log space with Huber weights: the measure counts nets within 10%, so nets far off
    must not pull the rest."""
    weights = np.ones(len(target))
    for _ in range(30):
        weighted = matrix * weights[:, None]
        coefficients = np.linalg.solve(matrix.T @ weighted + RIDGE * np.eye(matrix.shape[1]), weighted.T @ target)
        residual = np.abs(matrix @ coefficients - target)
        weights = np.where(residual <= 0.1, 1.0, 0.1 / np.maximum(residual, 1e-9))
    return coefficients


def fit(args):
    guides, clocks, maps, gcell, units = load(args)
    estimate = Spef(args.estimate).nets
    estimate = repriced(estimate, repricing(args, estimate, guides, gcell, units))
    extracted = Spef(args.extracted).nets
    common = {name: entry for name, entry in estimate.items()
              if name in extracted and entry[1] > 0 and extracted[name][1] > 0}
    rows = rows_of(common, guides, clocks, maps, gcell, units)
    names = sorted(name for name, (_, length) in rows.items() if length >= args.least_um)
    matrix = np.array([rows[name][0] for name in names])
    target = np.array([math.log(extracted[name][1] / common[name][1]) for name in names])

    def within(coefficients, chosen):
        return float(np.mean(np.abs(np.exp(matrix[chosen] @ coefficients - target[chosen]) - 1) <= 0.1))

    coefficients = solve(matrix, target)
    inside = within(coefficients, slice(None))
    # each half of the nets foreseen by a fit to the other half
    odd = np.arange(len(names)) % 2 == 1
    held_out = (within(solve(matrix[~odd], target[~odd]), odd) * odd.sum()
                + within(solve(matrix[odd], target[odd]), ~odd) * (~odd).sum()) / len(names)
    unrouted = float(np.median([extracted[name][1] / entry[1] for name, entry in common.items() if name not in rows]))

    lines = [
        f"# Capacitance model of {args.design}'s global-route estimates",
        "# Generated by flow/capacitance_model.py fit from the guides of the global route",
        f"# ({Path(args.guides).name}), its estimate ({Path(args.estimate).name}) and the sign-off command's",
        f"# extraction of the routed layout ({args.extracted_label or Path(args.extracted).name}), over {len(names)} nets with",
        f"# {args.least_um:g} um of guides or more. It foresees {inside:.1%} of them within 10%, and {held_out:.1%}",
        "# when each half of the nets is foreseen by a fit to the other half. Do not edit.",
    ] + [f"# {note}" for note in args.note] + [
        "#",
        "# ln(extracted / estimate) = sum over layers of share * (base + same * demand on the layer",
        "#   + below * demand under it + above * demand over it + around * demand within 3 gcells",
        "#   + clock if a clock net) + clock + fanout * ln(1 + loads) + size * ln(estimate in fF)",
        "#   + (per_um + loads_per_um * ln(1 + loads) + boxes_per_um * guides) / guide length in um",
        "#   + spread * min(half perimeter of the guides / guide length, 2)",
        "# layer  " + "  ".join(LAYER_TERMS),
    ]
    terms = len(LAYER_TERMS)
    for index, layer in enumerate(LAYERS):
        values = coefficients[terms * index:terms * (index + 1)]
        lines.append(f"{layer} " + " ".join(f"{value:.5f}" for value in values))
    for index, name in enumerate(SCALARS):
        lines.append(f"{name} {coefficients[terms * len(LAYERS) + index]:.5f}")
    lines.append(f"unrouted {unrouted:.5f}")
    Path(args.model).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[1:6 + len(args.note)]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["apply", "fit"])
    parser.add_argument("--guides", required=True)
    parser.add_argument("--clock-nets", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--units", type=int, default=1000, help="database units per um")
    parser.add_argument("--model", default="flow/hurley_sova/capacitance_model.txt")
    parser.add_argument("--spef-in", nargs="+")
    parser.add_argument("--spef-out", nargs="+")
    parser.add_argument("--estimate", help="SPEF of the estimate before rescaling")
    parser.add_argument("--extracted", help="SPEF of the sign-off command's extraction")
    parser.add_argument("--extracted-label", help="name of the extraction for the header")
    parser.add_argument("--least-um", type=float, default=10.0)
    parser.add_argument("--priced-with", nargs="+", help="layer values that the estimate was made with")
    parser.add_argument("--price-at", nargs="+", help="layer values to price the estimate at before the model")
    parser.add_argument("--design", default="hurley_sova", help="name of the block in the header of a fit")
    parser.add_argument("--note", action="append", default=[], help="a line for the header of a fit")
    args = parser.parse_args()
    if bool(args.priced_with) != bool(args.price_at):
        parser.error("give both --priced-with and --price-at, or neither")
    try:
        if args.mode == "apply":
            if not args.spef_in or len(args.spef_in) != len(args.spef_out or []):
                parser.error("apply needs as many --spef-out as --spef-in")
            apply(args)
        else:
            if not args.estimate or not args.extracted:
                parser.error("fit needs --estimate and --extracted")
            fit(args)
    except (OSError, ValueError, KeyError, IndexError) as error:
        sys.exit(f"capacitance model: {error}")


if __name__ == "__main__":
    main()
