#!/usr/bin/env python3
"""Bit-exact transaction-level model of the Hurley-SOVA lane and grader."""

import argparse
import os
import sys
from typing import NamedTuple

SEGMENT = 1024
BLOCK = 128
BLOCKS = SEGMENT // BLOCK
STATES = 8
BRANCHES = 16
TRACKERS = 16
MAX_DIFF = 127
METRIC_BITS = 12
METRIC_MOD = 1 << METRIC_BITS


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def saturate(value, low, high):
    return max(low, min(high, value))


# Coefficient sets

class Pattern(NamedTuple):
    p1: int
    p2: int
    scale: int
    bias: int


def unpack_set(words):
    patterns = []
    for word in words:
        for half in (word & 0xFFFFFFFF, word >> 32):
            patterns.append(Pattern(p1=signed(half, 8),
                                    p2=signed(half >> 8, 8),
                                    scale=(half >> 16) & 0xFF,
                                    bias=(half >> 24) & 0xFF))
    return patterns


def pack_set(patterns):
    halves = [(p.p1 & 0xFF) | (p.p2 & 0xFF) << 8 | p.scale << 16 | p.bias << 24
              for p in patterns]
    return [halves[2 * w] | halves[2 * w + 1] << 32 for w in range(8)]


def pack_target(g0, g1):
    return (g0 & 0xFF) | (g1 & 0xFF) << 8


def unpack_target(word):
    return signed(word, 8), signed(word >> 8, 8)


# Branch metrics

def ideal(g0, g1, bit, previous):
    return g0 * (2 * bit - 1) + g1 * (2 * previous - 1)


def whitened_metric(pattern, e0, e1, e2):
    full = 64 * e0 - pattern.p1 * e1 - pattern.p2 * e2
    f = saturate((full + 32) >> 6, -128, 127)
    return min(255, pattern.bias + ((pattern.scale * f * f + 128) >> 8))


def branch_metrics(samples, k, patterns, g0, g1):
    """Metrics of the 16 branches at step k, indexed by branch (pattern) number."""
    levels = [[ideal(g0, g1, bit, prev) for prev in (0, 1)] for bit in (0, 1)]
    metrics = []
    for branch in range(BRANCHES):
        a0, a1, a2, a3 = branch >> 3 & 1, branch >> 2 & 1, branch >> 1 & 1, branch & 1
        e0 = samples[k] - levels[a0][a1]
        e1 = samples[k - 1] - levels[a1][a2] if k >= 1 else 0
        e2 = samples[k - 2] - levels[a2][a3] if k >= 2 else 0
        metrics.append(whitened_metric(patterns[branch], e0, e1, e2))
    return metrics


# Add-compare-select

def acs(path_metrics, metrics):
    """One trellis step: new path metrics and the 64-bit survivor word."""
    new_metrics = [0] * STATES
    word = 0
    for s in range(STATES):
        origin = 2 * (s % 4)
        c0 = (path_metrics[origin] + metrics[2 * s]) % METRIC_MOD
        c1 = (path_metrics[origin + 1] + metrics[2 * s + 1]) % METRIC_MOD
        delta = signed(c1 - c0, METRIC_BITS)
        decision = 1 if delta < 0 else 0
        new_metrics[s] = c1 if decision else c0
        word |= decision << s
        word |= min(MAX_DIFF, abs(delta)) << (8 + 7 * s)
    return new_metrics, word


def best_state(path_metrics):
    best = 0
    for s in range(1, STATES):
        if signed(path_metrics[s] - path_metrics[best], METRIC_BITS) < 0:
            best = s
    return best


def survivor_decision(word, state):
    return word >> state & 1


def survivor_difference(word, state):
    return word >> (8 + 7 * state) & MAX_DIFF


def predecessor(word, state):
    return 2 * (state % 4) + survivor_decision(word, state)


# Soft-output traceback

class Tracker(NamedTuple):
    state: int
    reliability: int
    life: int


def trace(words, block, state, trackers):
    """Walk one block from its last step to its first.

    Returns the decisions and margins of the block's steps (in step order),
    the state at the last step of the block below and the surviving trackers.
    A tracker's state always belongs to the step the pointer is about to read.
    """
    first = block * BLOCK
    decisions = [0] * BLOCK
    margins = [0] * BLOCK
    for k in range(first + BLOCK - 1, first - 1, -1):
        word = words[k]
        bit = state >> 2

        # margin against live competitors
        margin = MAX_DIFF
        for tracker in trackers:
            if tracker.state >> 2 != bit:
                margin = min(margin, tracker.reliability)
        decisions[k - first] = bit
        margins[k - first] = margin

        # spawn on the discarded branch
        origin = 2 * (state % 4)
        taken = survivor_decision(word, state)
        spawned = Tracker(origin + 1 - taken, survivor_difference(word, state), TRACKERS)
        state = origin + taken

        # follow survivors, age and merge
        moved = []
        for tracker in trackers:
            if tracker.life == 1:
                continue
            next_state = predecessor(word, tracker.state)
            if next_state != state:
                moved.append(Tracker(next_state, tracker.reliability, tracker.life - 1))
        moved.append(spawned)
        trackers = moved
    return decisions, margins, state, trackers


def final_trackers(path_metrics, best):
    trackers = []
    for s in range(STATES):
        if s != best:
            excess = (path_metrics[s] - path_metrics[best]) % METRIC_MOD
            trackers.append(Tracker(s, min(MAX_DIFF, excess), TRACKERS))
    return trackers


# Segment detection

class Detection(NamedTuple):
    decisions: list
    margins: list
    words: list
    block_best: list
    final_metrics: list


def detect(samples, coef_words, g0, g1):
    """Detect one segment of 1,024 signed samples with a set of eight words."""
    assert len(samples) == SEGMENT
    patterns = unpack_set(coef_words)

    # ACS over the segment
    path_metrics = [0] * STATES
    words = []
    block_best = []
    for k in range(SEGMENT):
        metrics = branch_metrics(samples, k, patterns, g0, g1)
        path_metrics, word = acs(path_metrics, metrics)
        words.append(word)
        if k % BLOCK == BLOCK - 1:
            block_best.append(best_state(path_metrics))

    decisions = [0] * SEGMENT
    margins = [0] * SEGMENT

    def store(block, bits, block_margins):
        decisions[block * BLOCK:(block + 1) * BLOCK] = bits
        margins[block * BLOCK:(block + 1) * BLOCK] = block_margins

    # T traces block b + 1, then D decodes block b with T's state and trackers
    for block in range(BLOCKS - 2):
        _, _, state, handed = trace(words, block + 1, block_best[block + 1], [])
        bits, block_margins, _, _ = trace(words, block, state, handed)
        store(block, bits, block_margins)

    # T decodes the last block, which also serves as the trace for block 6
    last = BLOCKS - 1
    best = block_best[last]
    bits, block_margins, state, handed = trace(words, last, best,
                                               final_trackers(path_metrics, best))
    store(last, bits, block_margins)
    bits, block_margins, _, _ = trace(words, last - 1, state, handed)
    store(last - 1, bits, block_margins)

    return Detection(decisions, margins, words, block_best, path_metrics)


# Grader

class Verdict(NamedTuple):
    track: int
    seq: int
    errors: int
    low_margin: int
    burst: int
    no_reference: int
    first_error: int

    def pack(self, lane=0):
        return (self.track & 0x1F
                | (self.seq & 3) << 5
                | (lane & 3) << 7
                | self.errors << 9
                | self.low_margin << 20
                | self.burst << 31
                | self.no_reference << 42
                | self.first_error << 43)


def unpack_verdict(word):
    return Verdict(track=word & 0x1F,
                   seq=word >> 5 & 3,
                   errors=word >> 9 & 0x7FF,
                   low_margin=word >> 20 & 0x7FF,
                   burst=word >> 31 & 0x7FF,
                   no_reference=word >> 42 & 1,
                   first_error=word >> 43 & 0x3FF), word >> 7 & 3


def longest_run(flags):
    longest = run = 0
    for flag in flags:
        run = run + 1 if flag else 0
        longest = max(longest, run)
    return longest


def first_error(flags):
    return next((k for k, flag in enumerate(flags) if flag), 0)


def grade(decisions, margins, reference, threshold, track=0, seq=0):
    low_margin = sum(1 for margin in margins if margin < threshold)
    if reference is None:
        return Verdict(track, seq, 0, low_margin, 0, 1, 0)
    wrong = [d != r for d, r in zip(decisions, reference)]
    return Verdict(track, seq, sum(wrong), low_margin, longest_run(wrong), 0, first_error(wrong))


def run_segment(samples, coef_words, g0, g1, threshold, reference=None, track=0, seq=0):
    """Segment in, verdict out. The detection is returned for debug."""
    found = detect(samples, coef_words, g0, g1)
    return grade(found.decisions, found.margins, reference, threshold, track, seq), found


# Hex files and packing

def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def write_hex(path, words):
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word & (1 << 64) - 1:016x}\n")


def unpack_samples(beats):
    return [signed(beat >> (8 * i), 8) for beat in beats for i in range(8)]


def pack_samples(samples):
    return [sum((samples[8 * w + i] & 0xFF) << (8 * i) for i in range(8))
            for w in range(len(samples) // 8)]


def unpack_bits(words):
    return [word >> i & 1 for word in words for i in range(64)]


def pack_bits(bits):
    return [sum(bits[64 * w + i] << i for i in range(64)) for w in range(len(bits) // 64)]


def unpack_margins(words):
    return [word >> (8 * j) & 0xFF for word in words for j in range(8)]


def pack_margins(margins):
    return [sum(margins[8 * m + j] << (8 * j) for j in range(8))
            for m in range(len(margins) // 8)]


SEGMENT_WORDS = 144


class Cases(NamedTuple):
    count: int
    g0: int
    g1: int
    threshold: int
    normal: int
    coef_a: list
    coef_b: list
    segments: list


def load_cases(folder):
    header = read_hex(os.path.join(folder, "cases.hex"))
    g0, g1 = unpack_target(header[1])
    segments = read_hex(os.path.join(folder, "segments.hex"))
    return Cases(count=header[0], g0=g0, g1=g1, threshold=header[2] & 0x7F,
                 normal=header[3],
                 coef_a=read_hex(os.path.join(folder, "coef_a.hex")),
                 coef_b=read_hex(os.path.join(folder, "coef_b.hex")),
                 segments=[segments[SEGMENT_WORDS * i:SEGMENT_WORDS * (i + 1)]
                           for i in range(header[0])])


def segment_track(index):
    return index % 32


def expect_words(found):
    return pack_bits(found.decisions) + pack_margins(found.margins)


# Command line

def dump_steps(found, path):
    """One line per step for comparison with a lane's survivor writes and pointer output."""
    with open(path, "w") as handle:
        handle.write("step word decision margin\n")
        for k in range(SEGMENT):
            handle.write(f"{k} {found.words[k]:016x} {found.decisions[k]} {found.margins[k]}\n")


def main():
    parser = argparse.ArgumentParser(description="Run the reference model on a case folder.")
    parser.add_argument("folder", nargs="?",
                        default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
    parser.add_argument("--set", choices=("a", "b"), default="a")
    parser.add_argument("--threshold", type=int)
    parser.add_argument("--segment", type=int, action="append")
    parser.add_argument("--dump", help="write per-step debug of the chosen segments here")
    parser.add_argument("--compare", action="store_true",
                        help="compare with the expect file of the chosen set")
    args = parser.parse_args()

    cases = load_cases(args.folder)
    table = cases.coef_a if args.set == "a" else cases.coef_b
    threshold = cases.threshold if args.threshold is None else args.threshold
    chosen = args.segment if args.segment else range(cases.count)
    expected = None
    if args.compare:
        expected = read_hex(os.path.join(args.folder, f"expect_{args.set}.hex"))

    mismatches = 0
    for index in chosen:
        words = cases.segments[index]
        track = segment_track(index)
        samples = unpack_samples(words[:128])
        reference = unpack_bits(words[128:])
        coef = table[8 * track:8 * track + 8]
        verdict, found = run_segment(samples, coef, cases.g0, cases.g1, threshold,
                                     reference, track)
        line = (f"segment {index:2d} track {track:2d} errors {verdict.errors:4d} "
                f"low_margin {verdict.low_margin:4d} burst {verdict.burst:4d} "
                f"first_error {verdict.first_error:4d}")
        if expected is not None:
            ok = expect_words(found) == expected[SEGMENT_WORDS * index:SEGMENT_WORDS * (index + 1)]
            mismatches += not ok
            line += "  match" if ok else "  MISMATCH"
        print(line)
        if args.dump:
            dump_steps(found, f"{args.dump}_{args.set}_{index}.txt")
    if mismatches:
        print(f"{mismatches} segments differ from expect_{args.set}.hex")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
