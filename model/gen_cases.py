#!/usr/bin/env python3
"""Generate the detection test cases in tests/cases/ from a simulated tape channel."""

import argparse
import math
import os
import sys
import time

import numpy as np

import hurley_model as model

# The gain is low on purpose. Scale is 256 metric units over the variance in 8 bits, so the
# quiet (no-transition) patterns would saturate it with larger samples.
G0, G1 = 24, 12
THRESHOLD = 64
SEGMENTS = 64
NORMAL = 48
TRACKS = 32
SEED = 20240611

# Channel and training
JITTER = 12.0
TRAILING = 0.5
WHITE = 4.0
SET_B_NOISE = 1.15
# metric counts per unit of squared whitened error over variance
METRIC_UNIT = 6.0
TRAINING_BITS = 1 << 16

# Edge segments
QUIET = 0.4
EVENT_TARGETS = (0, 1, 2, 3, -1, -2, -3)


def generator(*path):
    return np.random.default_rng([SEED, *path])


# Channel

class Track:
    def __init__(self, index):
        rng = generator(1, index)
        self.jitter = JITTER * (1 + 0.1 * rng.uniform(-1, 1))
        self.trailing = TRAILING * (1 + 0.2 * rng.uniform(-1, 1))
        self.white = WHITE * (1 + 0.1 * rng.uniform(-1, 1))


def ideal_samples(bits, previous, g0=G0, g1=G1):
    x = 2 * np.concatenate(([previous], bits)) - 1
    return g0 * x[1:] + g1 * x[:-1]


def channel(rng, bits, previous, track, noise=1.0, gain=1.0):
    """Target response plus first-order transition jitter and white noise.

    The jitter follows the linear jitter model of "Viterbi detection with linear jitter
    noise and recursive whitening" (section II): every transition adds its own Gaussian
    displacement times the pulse slope, here on the transition's sample and the next one.
    """
    x = 2 * np.concatenate(([previous], bits)) - 1
    transitions = (x[1:] - x[:-1]) / 2
    displaced = transitions * rng.standard_normal(len(bits))
    jitter = displaced + track.trailing * np.concatenate(([0.0], displaced[:-1]))
    white = rng.standard_normal(len(bits))
    analog = gain * ideal_samples(bits, previous) + noise * (track.jitter * jitter
                                                              + track.white * white)
    return quantize(analog)


def quantize(analog):
    return np.clip(np.round(analog), -128, 127).astype(np.int64)


# Coefficient training

def train_set(rng, track, noise):
    """Data-aided PDNP training of one coefficient set.

    Per 4-bit pattern we fit the two-tap noise predictor and measure the prediction
    error variance, which gives the metric of "Multitrack Detection for Magnetic
    Recording", section 1.3.2: squared whitened error over variance plus log-variance.
    """
    bits = rng.integers(0, 2, TRAINING_BITS)
    samples = channel(rng, bits, 0, track, noise)
    errors = samples - ideal_samples(bits, 0)

    k = np.arange(3, TRAINING_BITS)
    patterns = 8 * bits[k] + 4 * bits[k - 1] + 2 * bits[k - 2] + bits[k - 3]
    e0, e1, e2 = errors[k], errors[k - 1], errors[k - 2]

    taps, variances = [], []
    for pattern in range(16):
        chosen = patterns == pattern
        past = np.stack([e1[chosen], e2[chosen]], axis=1).astype(float)
        solution = np.linalg.solve(past.T @ past, past.T @ e0[chosen].astype(float))
        p1, p2 = (int(v) for v in np.clip(np.round(64 * solution), -128, 127))

        # variance seen through the quantized predictor
        full = 64 * e0[chosen] - p1 * e1[chosen] - p2 * e2[chosen]
        whitened = np.clip((full + 32) >> 6, -128, 127)
        taps.append((p1, p2))
        variances.append(float(np.mean(whitened.astype(float) ** 2)))

    floor = min(math.log(v) for v in variances)
    result = []
    for (p1, p2), variance in zip(taps, variances):
        scale = min(255, max(1, round(256 * METRIC_UNIT / variance)))
        bias = min(255, round(METRIC_UNIT * (math.log(variance) - floor)))
        result.append(model.Pattern(p1, p2, scale, bias))
    return model.pack_set(result)


def train_tables(tracks):
    table_a, table_b = [], []
    for index, track in enumerate(tracks):
        table_a += train_set(generator(2, index), track, 1.0)
        table_b += train_set(generator(3, index), track, SET_B_NOISE)
    return table_a, table_b


# Segments

class Segment:
    def __init__(self, bits, samples, kind):
        self.bits = [int(b) for b in bits]
        self.samples = [int(s) for s in samples]
        self.kind = kind
        self.events = []


def normal_segment(index, track):
    rng = generator(4, index)
    bits = rng.integers(0, 2, model.SEGMENT)
    previous = int(rng.integers(0, 2))
    return Segment(bits, channel(rng, bits, previous, track), "normal")


def path_metric(samples, bits, previous, patterns, first, last):
    """Sum of the branch metrics of one bit path over steps first..last."""
    history = [previous] * 3 + bits
    total = 0
    for k in range(first, last + 1):
        a0, a1, a2, a3 = history[k + 3], history[k + 2], history[k + 1], history[k]
        e0 = samples[k] - model.ideal(G0, G1, a0, a1)
        e1 = samples[k - 1] - model.ideal(G0, G1, a1, a2) if k >= 1 else 0
        e2 = samples[k - 2] - model.ideal(G0, G1, a2, a3) if k >= 2 else 0
        total += model.whitened_metric(patterns[8 * a0 + 4 * a1 + 2 * a2 + a3], e0, e1, e2)
    return total


def place_event(segment, previous, patterns, position, target):
    """Make the path with bit `position` flipped differ from the written one by `target`.

    The two samples whose ideal values change are moved near the line from the written
    path's ideal to the flipped path's ideal. A negative target lets the flipped path
    win, so the bit is decided wrong with a small margin. Events must be at least four
    positions apart because each one owns the metrics of four steps.
    """
    written = segment.bits
    flipped = list(written)
    flipped[position] ^= 1
    last = min(position + 3, model.SEGMENT - 1)
    moved = [k for k in (position, position + 1) if k < model.SEGMENT]
    start = ideal_samples(np.array(written), previous)
    end = ideal_samples(np.array(flipped), previous)
    nudges = [(n1, n2) for n1 in range(-3, 4) for n2 in range(-3, 4)]
    if len(moved) == 1:
        nudges = [(n1, 0) for n1 in range(-3, 4)]

    best = None
    trial = list(segment.samples)
    for step in range(33):
        alpha = step / 32
        base = [int(round(start[k] + alpha * (end[k] - start[k]))) for k in moved]
        for nudge in nudges:
            for k, value, extra in zip(moved, base, nudge):
                trial[k] = max(-128, min(127, value + extra))
            delta = (path_metric(trial, flipped, previous, patterns, position, last)
                     - path_metric(trial, written, previous, patterns, position, last))
            score = (abs(delta - target), abs(alpha - 0.5), abs(nudge[0]) + abs(nudge[1]))
            if best is None or score < best[0]:
                best = (score, list(trial), delta)

    # the metric moves in coarse steps, so trim with the two samples after the pair
    trimmed = [k for k in (position + 2, position + 3) if k < model.SEGMENT]
    center = list(best[1])
    trial = list(center)
    for n1 in range(-4, 5):
        for n2 in range(-4, 5) if len(trimmed) == 2 else (0,):
            for k, extra in zip(trimmed, (n1, n2)):
                trial[k] = max(-128, min(127, center[k] + extra))
            delta = (path_metric(trial, flipped, previous, patterns, position, last)
                     - path_metric(trial, written, previous, patterns, position, last))
            score = (abs(delta - target), 0.0, abs(n1) + abs(n2))
            if score < best[0]:
                best = (score, list(trial), delta)
    segment.samples = best[1]
    segment.events.append((position, target, best[2]))


def invert_window(segment, previous, first, last):
    bits = np.array(segment.bits)
    bits[first:last + 1] ^= 1
    segment.samples = [int(s) for s in quantize(
        np.array(segment.samples) - ideal_samples(np.array(segment.bits), previous)
        + ideal_samples(bits, previous))]


def quiet_segment(index, track, noise=QUIET, gain=1.0):
    rng = generator(5, index)
    bits = rng.integers(0, 2, model.SEGMENT)
    previous = int(rng.integers(0, 2))
    samples = channel(rng, bits, previous, track, noise, gain)
    return Segment(bits, samples, "quiet"), previous


def edge_segments(tracks, table):
    """Segments 48..63: small-difference events and bursts at block edges, heavy noise."""
    segments = []
    edges = [model.BLOCK * b for b in range(1, model.BLOCKS)]

    def setup(index, kind, **options):
        track = tracks[index % TRACKS]
        segment, previous = quiet_segment(index, track, **options)
        segment.kind = kind
        patterns = model.unpack_set(table[8 * (index % TRACKS):8 * (index % TRACKS) + 8])
        return segment, previous, patterns

    # events at offsets -3..+3 of every edge and at the segment end
    for offset in range(-3, 4):
        index = NORMAL + len(segments)
        segment, previous, patterns = setup(index, f"events {offset:+d}")
        ends = (model.SEGMENT - 4 + offset,)
        for number, position in enumerate([edge + offset for edge in edges] + list(ends)):
            target = EVENT_TARGETS[(number + offset) % len(EVENT_TARGETS)]
            place_event(segment, previous, patterns, position, target)
        segments.append(segment)

    # ties at the edges, both written bit values
    index = NORMAL + len(segments)
    segment, previous, patterns = setup(index, "ties")
    for number, edge in enumerate(edges):
        position = edge - 2 + number % 4
        place_event(segment, previous, patterns, position, 0)
    place_event(segment, previous, patterns, model.SEGMENT - 2, 0)
    segments.append(segment)

    # short bursts across every edge
    index = NORMAL + len(segments)
    segment, previous, _ = setup(index, "edge bursts")
    for number, edge in enumerate(edges):
        invert_window(segment, previous, edge - 2 - number, edge + 1 + number)
    segments.append(segment)

    # bursts that end or start exactly at an edge
    index = NORMAL + len(segments)
    segment, previous, _ = setup(index, "aligned bursts")
    for number, edge in enumerate(edges):
        if number % 2:
            invert_window(segment, previous, edge, edge + 5 + number)
        else:
            invert_window(segment, previous, edge - 6 - number, edge - 1)
    segments.append(segment)

    # a whole block in error, plus the segment's first and last bits
    index = NORMAL + len(segments)
    segment, previous, _ = setup(index, "long bursts")
    invert_window(segment, previous, 250, 530)
    invert_window(segment, previous, 0, 9)
    invert_window(segment, previous, 1000, 1023)
    segments.append(segment)

    # every bit in error
    index = NORMAL + len(segments)
    segment, previous, _ = setup(index, "inverted")
    invert_window(segment, previous, 0, model.SEGMENT - 1)
    segments.append(segment)

    for noise in (2.5, 4.0):
        index = NORMAL + len(segments)
        segment, _, _ = setup(index, f"noise x{noise}", noise=noise)
        segments.append(segment)

    # clipped at the converter's limits, with a dropout over an edge
    index = NORMAL + len(segments)
    segment, _, _ = setup(index, "clipped, dropout", noise=1.0, gain=3.5)
    samples = np.array(segment.samples)
    samples[370:420] = np.round(samples[370:420] * 0.05)
    segment.samples = [int(s) for s in samples]
    segments.append(segment)

    # no signal at all, so every comparison is a tie
    index = NORMAL + len(segments)
    segment, _, _ = setup(index, "silent")
    segment.samples = [0] * model.SEGMENT
    segments.append(segment)

    assert NORMAL + len(segments) == SEGMENTS
    return segments


# Output

def detect_all(segments, table):
    results = []
    for index, segment in enumerate(segments):
        track = index % TRACKS
        coef = table[8 * track:8 * track + 8]
        results.append(model.run_segment(segment.samples, coef, G0, G1, THRESHOLD,
                                         segment.bits, track))
    return results


def write_cases(folder, segments, table_a, table_b, results_a, results_b):
    os.makedirs(folder, exist_ok=True)
    model.write_hex(os.path.join(folder, "cases.hex"),
                    [SEGMENTS, model.pack_target(G0, G1), THRESHOLD, NORMAL])
    model.write_hex(os.path.join(folder, "coef_a.hex"), table_a)
    model.write_hex(os.path.join(folder, "coef_b.hex"), table_b)

    words = []
    for segment in segments:
        words += model.pack_samples(segment.samples) + model.pack_bits(segment.bits)
    model.write_hex(os.path.join(folder, "segments.hex"), words)

    for name, results in (("expect_a.hex", results_a), ("expect_b.hex", results_b)):
        words = []
        for _, found in results:
            words += model.expect_words(found)
        model.write_hex(os.path.join(folder, name), words)


def close_calls(found):
    """Bits with margin 0..3 within four positions of a block edge or the segment end."""
    count = 0
    for k, margin in enumerate(found.margins):
        offset = k % model.BLOCK
        near_edge = k >= model.BLOCK - 4 and min(offset, model.BLOCK - offset) <= 4
        if margin <= 3 and (near_edge or k >= model.SEGMENT - 8):
            count += 1
    return count


def summary(segments, results_a, results_b):
    print(f"target g0 {G0} g1 {G1}, threshold {THRESHOLD}")
    print("seg track kind             | A errors  low burst close | B errors  low burst")
    for index, (segment, (verdict_a, found_a), (verdict_b, _)) in enumerate(
            zip(segments, results_a, results_b)):
        print(f"{index:3d} {index % TRACKS:5d} {segment.kind:16s} |"
              f" {verdict_a.errors:8d} {verdict_a.low_margin:4d} {verdict_a.burst:5d}"
              f" {close_calls(found_a):5d} |"
              f" {verdict_b.errors:8d} {verdict_b.low_margin:4d} {verdict_b.burst:5d}")
        for position, target, delta in segment.events:
            if delta != target or found_a.margins[position] > 3:
                print(f"    event at {position}: wanted {target}, built {delta},"
                      f" margin {found_a.margins[position]}")

    for name, results in (("A", results_a), ("B", results_b)):
        normal = [verdict for verdict, _ in results[:NORMAL]]
        every = [verdict for verdict, _ in results]
        print(f"set {name}: normal segments errors {sum(v.errors for v in normal)}"
              f" (max {max(v.errors for v in normal)}),"
              f" low-margin mean {sum(v.low_margin for v in normal) / NORMAL:.1f};"
              f" all segments errors {sum(v.errors for v in every)},"
              f" low-margin {sum(v.low_margin for v in every)}")
    print("edge competitors with margin 0..3, set A:",
          sum(close_calls(found) for _, found in results_a[NORMAL:]))


def main():
    parser = argparse.ArgumentParser(description="Write the test cases for the testbench.")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                      "..", "tests", "cases"))
    args = parser.parse_args()
    started = time.time()

    tracks = [Track(index) for index in range(TRACKS)]
    table_a, table_b = train_tables(tracks)

    segments = [normal_segment(index, tracks[index % TRACKS]) for index in range(NORMAL)]
    segments += edge_segments(tracks, table_a)

    results_a = detect_all(segments, table_a)
    results_b = detect_all(segments, table_b)
    write_cases(args.out, segments, table_a, table_b, results_a, results_b)

    summary(segments, results_a, results_b)
    print(f"generated in {time.time() - started:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
