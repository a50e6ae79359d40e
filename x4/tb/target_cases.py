#!/usr/bin/env python3
"""Write the cases of the target testbench (x4/tb/target_tb.sv) into x4/tb/cases/."""

import argparse
import math
import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.join(HERE, "..", "..")

# The main cases run with target (24, 12) and threshold 64. These are their bitwise
# complements, so that between the two testbenches every bit of TARGET and THRESHOLD is seen
# at both values.
G0, G1 = -25, -13
THRESHOLD = 63
CASES = 16
SEED = 31

# channel and training, as for the main cases
JITTER = 12.0
TRAILING = 0.5
WHITE = 4.0
METRIC_UNIT = 6.0
TRAINING_BITS = 1 << 16


def generator(*path):
    return np.random.default_rng([SEED, *path])


def case_tag(index):
    """Each case has a track of its own, so every reference is ahead of its segment."""
    return (5 * index + 3) % 32, index % 4


def ideal_samples(bits, previous):
    x = 2 * np.concatenate(([previous], bits)) - 1
    return G0 * x[1:] + G1 * x[:-1]


def channel(rng, bits, previous, noise):
    """Target response with transition jitter on two samples and white noise, quantized."""
    x = 2 * np.concatenate(([previous], bits)) - 1
    transitions = (x[1:] - x[:-1]) / 2
    displaced = transitions * rng.standard_normal(len(bits))
    jitter = displaced + TRAILING * np.concatenate(([0.0], displaced[:-1]))
    white = rng.standard_normal(len(bits))
    analog = ideal_samples(bits, previous) + noise * (JITTER * jitter + WHITE * white)
    return np.clip(np.round(analog), -128, 127).astype(np.int64)


def train_set(model, rng):
    """Data-aided fit of each pattern's two predictor taps, then scale and bias from the
    variance of the quantized whitened error."""
    bits = rng.integers(0, 2, TRAINING_BITS)
    errors = channel(rng, bits, 0, 1.0) - ideal_samples(bits, 0)

    k = np.arange(3, TRAINING_BITS)
    patterns = 8 * bits[k] + 4 * bits[k - 1] + 2 * bits[k - 2] + bits[k - 3]
    e0, e1, e2 = errors[k], errors[k - 1], errors[k - 2]

    taps, variances = [], []
    for pattern in range(16):
        chosen = patterns == pattern
        past = np.stack([e1[chosen], e2[chosen]], axis=1).astype(float)
        solution = np.linalg.solve(past.T @ past, past.T @ e0[chosen].astype(float))
        p1, p2 = (int(v) for v in np.clip(np.round(64 * solution), -128, 127))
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


def main():
    parser = argparse.ArgumentParser(description="Write the target testbench's cases.")
    parser.add_argument("--model", default=os.path.join(ROOT, "build", "x4", "src", "model"),
                        help="folder of release 1.1's reference model (make x4-src)")
    parser.add_argument("--out", default=os.path.join(HERE, "cases"))
    args = parser.parse_args()
    sys.path.insert(0, args.model)
    import hurley_model as model

    header = [CASES, model.pack_target(G0, G1), THRESHOLD]
    coefficients, segments, expected = [], [], []
    print(f"target g0 {G0} g1 {G1}, threshold {THRESHOLD}")
    print("case track seq noise errors low_margin burst first_error")
    for index in range(CASES):
        track, seq = case_tag(index)
        words = train_set(model, generator(1, index))

        # noise rises from case to case, so that errors and bursts grow
        noise = 1.0 + 0.1 * index
        rng = generator(2, index)
        bits = rng.integers(0, 2, model.SEGMENT)
        samples = [int(s) for s in channel(rng, bits, int(rng.integers(0, 2)), noise)]
        reference = [int(b) for b in bits]
        verdict, _ = model.run_segment(samples, words, G0, G1, THRESHOLD, reference, track, seq)

        coefficients += words
        segments += model.pack_samples(samples) + model.pack_bits(reference)
        expected.append(verdict.pack())
        print(f"{index:4d} {track:5d} {seq:3d} {noise:5.1f} {verdict.errors:6d}"
              f" {verdict.low_margin:10d} {verdict.burst:5d} {verdict.first_error:11d}")

    os.makedirs(args.out, exist_ok=True)
    model.write_hex(os.path.join(args.out, "target.hex"), header)
    model.write_hex(os.path.join(args.out, "target_coef.hex"), coefficients)
    model.write_hex(os.path.join(args.out, "target_segments.hex"), segments)
    model.write_hex(os.path.join(args.out, "target_expect.hex"), expected)
    return 0


if __name__ == "__main__":
    sys.exit(main())
