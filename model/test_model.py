#!/usr/bin/env python3
"""Self-checks of the reference model."""

import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import hurley_model as model

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
G0, G1 = 24, 12


def flat_set(scale=16, bias=0, p1=0, p2=0):
    return model.pack_set([model.Pattern(p1, p2, scale, bias)] * 16)


def ideal_segment(bits, previous=0, g0=G0, g1=G1):
    history = [previous] + bits
    return [model.ideal(g0, g1, history[k + 1], history[k]) for k in range(len(bits))]


def random_bits(seed):
    rng = random.Random(seed)
    return [rng.randrange(2) for _ in range(model.SEGMENT)]


def decodes_cleanly(samples, bits, coef, g0=G0, g1=G1):
    verdict, _ = model.run_segment(samples, coef, g0, g1, 16, bits)
    return verdict.errors == 0 and verdict.burst == 0


def burst_by_blocks(wrong):
    """Longest run joined from per-block summaries in the grader's decoding order."""
    summaries = {}
    for block in list(range(6)) + [7, 6]:
        flags = wrong[block * model.BLOCK:(block + 1) * model.BLOCK]
        low = next((i for i, flag in enumerate(flags) if not flag), model.BLOCK)
        high = next((i for i, flag in enumerate(reversed(flags)) if not flag), model.BLOCK)
        summaries[block] = (low, high, low == model.BLOCK, model.longest_run(flags))
    longest = max(inner for _, _, _, inner in summaries.values())
    run = 0
    for block in range(model.BLOCKS):
        low, high, full, _ = summaries[block]
        if full:
            run += model.BLOCK
        else:
            longest = max(longest, run + low)
            run = high
        longest = max(longest, run)
    return longest


class BranchMetrics(unittest.TestCase):

    def test_hand_worked_metric(self):
        pattern = model.Pattern(p1=32, p2=-16, scale=200, bias=5)
        self.assertEqual(model.whitened_metric(pattern, 10, 4, -6), 43)

    def test_rounding_and_saturation(self):
        plain = model.Pattern(p1=0, p2=0, scale=255, bias=0)
        shifted = model.Pattern(p1=1, p2=0, scale=255, bias=0)
        self.assertEqual(model.whitened_metric(shifted, 0, 32, 0), 0)
        self.assertEqual(model.whitened_metric(shifted, 0, 33, 0), 1)
        self.assertEqual(model.whitened_metric(plain, 383, 0, 0), 255)
        capped = model.Pattern(p1=0, p2=0, scale=1, bias=250)
        self.assertEqual(model.whitened_metric(capped, -384, 0, 0), 255)

    def test_first_samples_have_no_history(self):
        samples = [20, -10, 6, 7] + [0] * (model.SEGMENT - 4)
        plain = model.unpack_set(flat_set())
        tapped = model.unpack_set(flat_set(p1=90, p2=-70))
        only_p1 = model.unpack_set(flat_set(p1=90))
        self.assertEqual(model.branch_metrics(samples, 0, plain, G0, G1),
                         model.branch_metrics(samples, 0, tapped, G0, G1))
        self.assertEqual(model.branch_metrics(samples, 1, only_p1, G0, G1),
                         model.branch_metrics(samples, 1, tapped, G0, G1))
        self.assertNotEqual(model.branch_metrics(samples, 2, only_p1, G0, G1),
                            model.branch_metrics(samples, 2, tapped, G0, G1))

    def test_coefficient_packing(self):
        patterns = [model.Pattern(i - 8, 7 - i, 16 * i, 255 - i) for i in range(16)]
        words = model.pack_set(patterns)
        self.assertEqual(model.unpack_set(words), patterns)
        self.assertEqual(words[0] & 0xFFFFFFFF, 0xFF0007F8)


class AddCompareSelect(unittest.TestCase):

    def test_hand_worked_step(self):
        metrics = [4090, 3, 100, 100, 50, 20, 0, 200]
        branches = [10, 4, 0, 0, 7, 7, 5, 50, 0, 0, 0, 0, 0, 0, 0, 0]
        new, word = model.acs(metrics, branches)

        # state 0: 4090 + 10 wraps to 4, beats 3 + 4 = 7
        self.assertEqual(model.survivor_decision(word, 0), 0)
        self.assertEqual(new[0], 4)
        self.assertEqual(model.survivor_difference(word, 0), 3)
        # state 1: 100 against 100, a tie keeps the first candidate
        self.assertEqual(model.survivor_decision(word, 1), 0)
        self.assertEqual(model.survivor_difference(word, 1), 0)
        # state 2: 57 against 27
        self.assertEqual(model.survivor_decision(word, 2), 1)
        self.assertEqual(new[2], 27)
        # state 3: 5 against 250, difference saturates
        self.assertEqual(model.survivor_decision(word, 3), 0)
        self.assertEqual(model.survivor_difference(word, 3), 127)
        self.assertEqual(new[4], 4090)

    def test_best_state_modulo_and_tie(self):
        self.assertEqual(model.best_state([4095, 2, 0, 4095, 9, 9, 9, 9]), 0)
        self.assertEqual(model.best_state([7, 7, 3, 3, 9, 9, 9, 9]), 2)


class Detection(unittest.TestCase):

    def test_noiseless_segment(self):
        bits = random_bits(1)
        samples = ideal_segment(bits, previous=1)
        verdict, found = model.run_segment(samples, flat_set(), G0, G1, 16, bits)
        self.assertEqual((verdict.errors, verdict.burst, verdict.no_reference), (0, 0, 0))
        self.assertEqual(found.decisions, bits)

    def test_wrong_target_is_caught(self):
        bits = random_bits(2)
        samples = ideal_segment(bits)
        self.assertTrue(decodes_cleanly(samples, bits, flat_set()))
        self.assertFalse(decodes_cleanly(samples, bits, flat_set(), g0=-G0, g1=-G1))

    def test_edge_competitor_is_handed_over(self):
        # bit 126 sits on a tie whose competitor is spawned in block 1
        bits = [0] * model.SEGMENT
        samples = ideal_segment(bits)
        samples[126] = -12
        samples[127] = -24
        found = model.detect(samples, flat_set(), G0, G1)
        self.assertEqual(found.margins[126], 0)
        self.assertEqual(found.margins[100], 127)

    def test_last_bit_uses_final_trackers(self):
        bits = [1] * model.SEGMENT
        samples = ideal_segment(bits)
        samples[1023] = 10
        found = model.detect(samples, flat_set(), G0, G1)
        best = found.block_best[-1]
        runner = best ^ 4
        excess = (found.final_metrics[runner] - found.final_metrics[best]) % 4096
        self.assertEqual(found.margins[1023], min(127, excess))
        self.assertLess(found.margins[1023], 127)

    def test_no_reference(self):
        bits = random_bits(3)
        samples = ideal_segment(bits)
        verdict, _ = model.run_segment(samples, flat_set(), G0, G1, 127, None, track=5, seq=2)
        self.assertEqual(verdict, model.Verdict(5, 2, 0, verdict.low_margin, 0, 1, 0))
        word = verdict.pack(lane=3)
        self.assertEqual(model.unpack_verdict(word), (verdict, 3))
        self.assertEqual(word >> 43, 0)


def first_by_blocks(wrong):
    """Lowest error index kept over the grader's decoding order, each block top down."""
    found = None
    for block in list(range(6)) + [7, 6]:
        for k in range((block + 1) * model.BLOCK - 1, block * model.BLOCK - 1, -1):
            if wrong[k] and (found is None or k < found):
                found = k
    return 0 if found is None else found


def graded_with_errors(positions, seed=5):
    decisions = random_bits(seed)
    reference = list(decisions)
    for k in positions:
        reference[k] ^= 1
    return model.grade(decisions, [model.MAX_DIFF] * model.SEGMENT, reference, 16)


class Grader(unittest.TestCase):

    def test_first_error_examples(self):
        self.assertEqual(graded_with_errors([17, 900]).first_error, 17)
        self.assertEqual(graded_with_errors([1023]).first_error, 1023)
        verdict = graded_with_errors([0])
        self.assertEqual((verdict.errors, verdict.first_error), (1, 0))
        verdict = graded_with_errors([])
        self.assertEqual((verdict.errors, verdict.first_error), (0, 0))
        verdict = model.grade(random_bits(6), [model.MAX_DIFF] * model.SEGMENT, None, 16)
        self.assertEqual((verdict.no_reference, verdict.first_error), (1, 0))

    def test_first_error_is_lowest_not_first_graded(self):
        # 100 is graded before 17 in block 0, and block 7 (T) before block 6 (D)
        self.assertEqual(graded_with_errors([100, 17]).first_error, 17)
        self.assertEqual(graded_with_errors([1000, 780]).first_error, 780)
        self.assertEqual(graded_with_errors([1023, 600]).first_error, 600)

    def test_first_error_field(self):
        verdict = model.Verdict(31, 3, 2047, 2047, 2047, 0, 1023)
        word = verdict.pack(lane=3)
        self.assertEqual(word >> 43 & 0x3FF, 1023)
        self.assertEqual(word >> 53, 0)
        self.assertEqual(model.unpack_verdict(word), (verdict, 3))
        self.assertEqual(graded_with_errors([517, 1020]).pack() >> 43, 517)

    def test_first_error_join_matches_lowest(self):
        rng = random.Random(7)
        for trial in range(300):
            density = rng.choice((0.0, 0.001, 0.01, 0.5))
            wrong = [rng.random() < density for _ in range(model.SEGMENT)]
            if trial % 5 == 0:
                wrong[rng.randrange(model.SEGMENT)] = True
            self.assertEqual(first_by_blocks(wrong), model.first_error(wrong))

    def test_burst_join_matches_longest_run(self):
        rng = random.Random(4)
        for trial in range(300):
            density = rng.choice((0.02, 0.5, 0.97, 1.0))
            wrong = [rng.random() < density for _ in range(model.SEGMENT)]
            if trial % 7 == 0:
                first = rng.randrange(model.SEGMENT)
                for k in range(first, min(model.SEGMENT, first + rng.randrange(400))):
                    wrong[k] = True
            self.assertEqual(burst_by_blocks(wrong), model.longest_run(wrong))


class CaseFiles(unittest.TestCase):

    def setUp(self):
        if not os.path.exists(os.path.join(CASES, "cases.hex")):
            self.fail("tests/cases is missing, run model/gen_cases.py")
        self.cases = model.load_cases(CASES)
        self.expect = {name: model.read_hex(os.path.join(CASES, f"expect_{name}.hex"))
                       for name in ("a", "b")}

    def expected_words(self, name, index):
        return self.expect[name][model.SEGMENT_WORDS * index:model.SEGMENT_WORDS * (index + 1)]

    def detected_words(self, name, index):
        table = self.cases.coef_a if name == "a" else self.cases.coef_b
        track = model.segment_track(index)
        samples = model.unpack_samples(self.cases.segments[index][:128])
        found = model.detect(samples, table[8 * track:8 * track + 8], self.cases.g0, self.cases.g1)
        return model.expect_words(found)

    def test_header(self):
        self.assertEqual((self.cases.count, self.cases.normal), (64, 48))
        self.assertEqual(len(self.cases.coef_a), 256)
        self.assertEqual(len(self.cases.coef_b), 256)
        self.assertNotEqual(self.cases.coef_a, self.cases.coef_b)

    def test_expect_files_match_model(self):
        for name, index in (("a", 0), ("a", 48), ("a", 55), ("a", 63), ("b", 1), ("b", 54)):
            self.assertEqual(self.detected_words(name, index), self.expected_words(name, index),
                             f"segment {index} set {name}")

    def test_first_error_from_expect_files(self):
        for index, lowest in ((0, 12), (50, 127), (51, 640), (52, 513), (58, 0), (62, 3)):
            track = model.segment_track(index)
            words = self.cases.segments[index]
            verdict, _ = model.run_segment(model.unpack_samples(words[:128]),
                                           self.cases.coef_a[8 * track:8 * track + 8],
                                           self.cases.g0, self.cases.g1, self.cases.threshold,
                                           model.unpack_bits(words[128:]), track)
            decisions = model.unpack_bits(self.expected_words("a", index)[:16])
            wrong = [d != r for d, r in zip(decisions, model.unpack_bits(words[128:]))]
            self.assertEqual(verdict.first_error, wrong.index(True), f"segment {index}")
            self.assertEqual(verdict.first_error, lowest, f"segment {index}")

    def test_corrupted_expectation_is_caught(self):
        corrupted = list(self.expected_words("a", 50))
        corrupted[16 + 127] ^= 1 << 56
        self.assertNotEqual(self.detected_words("a", 50), corrupted)


if __name__ == "__main__":
    unittest.main(verbosity=2)
