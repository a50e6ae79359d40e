--- a/model/hurley_model.py
+++ b/model/hurley_model.py
@@ -243,6 +243,7 @@
     low_margin: int
     burst: int
     no_reference: int
+    first_error: int
 
     def pack(self, lane=0):
         return (self.track & 0x1F
@@ -251,7 +252,8 @@
                 | self.errors << 9
                 | self.low_margin << 20
                 | self.burst << 31
-                | self.no_reference << 42)
+                | self.no_reference << 42
+                | self.first_error << 43)
 
 
 def unpack_verdict(word):
@@ -260,7 +262,8 @@
                    errors=word >> 9 & 0x7FF,
                    low_margin=word >> 20 & 0x7FF,
                    burst=word >> 31 & 0x7FF,
-                   no_reference=word >> 42 & 1), word >> 7 & 3
+                   no_reference=word >> 42 & 1,
+                   first_error=word >> 43 & 0x3FF), word >> 7 & 3
 
 
 def longest_run(flags):
@@ -271,12 +274,16 @@
     return longest
 
 
+def first_error(flags):
+    return next((k for k, flag in enumerate(flags) if flag), 0)
+
+
 def grade(decisions, margins, reference, threshold, track=0, seq=0):
     low_margin = sum(1 for margin in margins if margin < threshold)
     if reference is None:
-        return Verdict(track, seq, 0, low_margin, 0, 1)
+        return Verdict(track, seq, 0, low_margin, 0, 1, 0)
     wrong = [d != r for d, r in zip(decisions, reference)]
-    return Verdict(track, seq, sum(wrong), low_margin, longest_run(wrong), 0)
+    return Verdict(track, seq, sum(wrong), low_margin, longest_run(wrong), 0, first_error(wrong))
 
 
 def run_segment(samples, coef_words, g0, g1, threshold, reference=None, track=0, seq=0):
@@ -398,7 +405,8 @@
         verdict, found = run_segment(samples, coef, cases.g0, cases.g1, threshold,
                                      reference, track)
         line = (f"segment {index:2d} track {track:2d} errors {verdict.errors:4d} "
-                f"low_margin {verdict.low_margin:4d} burst {verdict.burst:4d}")
+                f"low_margin {verdict.low_margin:4d} burst {verdict.burst:4d} "
+                f"first_error {verdict.first_error:4d}")
         if expected is not None:
             ok = expect_words(found) == expected[SEGMENT_WORDS * index:SEGMENT_WORDS * (index + 1)]
             mismatches += not ok
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -155,14 +155,65 @@
         bits = random_bits(3)
         samples = ideal_segment(bits)
         verdict, _ = model.run_segment(samples, flat_set(), G0, G1, 127, None, track=5, seq=2)
-        self.assertEqual(verdict, model.Verdict(5, 2, 0, verdict.low_margin, 0, 1))
+        self.assertEqual(verdict, model.Verdict(5, 2, 0, verdict.low_margin, 0, 1, 0))
         word = verdict.pack(lane=3)
         self.assertEqual(model.unpack_verdict(word), (verdict, 3))
         self.assertEqual(word >> 43, 0)
 
 
+def first_by_blocks(wrong):
+    """Lowest error index kept over the grader's decoding order, each block top down."""
+    found = None
+    for block in list(range(6)) + [7, 6]:
+        for k in range((block + 1) * model.BLOCK - 1, block * model.BLOCK - 1, -1):
+            if wrong[k] and (found is None or k < found):
+                found = k
+    return 0 if found is None else found
+
+
+def graded_with_errors(positions, seed=5):
+    decisions = random_bits(seed)
+    reference = list(decisions)
+    for k in positions:
+        reference[k] ^= 1
+    return model.grade(decisions, [model.MAX_DIFF] * model.SEGMENT, reference, 16)
+
+
 class Grader(unittest.TestCase):
 
+    def test_first_error_examples(self):
+        self.assertEqual(graded_with_errors([17, 900]).first_error, 17)
+        self.assertEqual(graded_with_errors([1023]).first_error, 1023)
+        verdict = graded_with_errors([0])
+        self.assertEqual((verdict.errors, verdict.first_error), (1, 0))
+        verdict = graded_with_errors([])
+        self.assertEqual((verdict.errors, verdict.first_error), (0, 0))
+        verdict = model.grade(random_bits(6), [model.MAX_DIFF] * model.SEGMENT, None, 16)
+        self.assertEqual((verdict.no_reference, verdict.first_error), (1, 0))
+
+    def test_first_error_is_lowest_not_first_graded(self):
+        # 100 is graded before 17 in block 0, and block 7 (T) before block 6 (D)
+        self.assertEqual(graded_with_errors([100, 17]).first_error, 17)
+        self.assertEqual(graded_with_errors([1000, 780]).first_error, 780)
+        self.assertEqual(graded_with_errors([1023, 600]).first_error, 600)
+
+    def test_first_error_field(self):
+        verdict = model.Verdict(31, 3, 2047, 2047, 2047, 0, 1023)
+        word = verdict.pack(lane=3)
+        self.assertEqual(word >> 43 & 0x3FF, 1023)
+        self.assertEqual(word >> 53, 0)
+        self.assertEqual(model.unpack_verdict(word), (verdict, 3))
+        self.assertEqual(graded_with_errors([517, 1020]).pack() >> 43, 517)
+
+    def test_first_error_join_matches_lowest(self):
+        rng = random.Random(7)
+        for trial in range(300):
+            density = rng.choice((0.0, 0.001, 0.01, 0.5))
+            wrong = [rng.random() < density for _ in range(model.SEGMENT)]
+            if trial % 5 == 0:
+                wrong[rng.randrange(model.SEGMENT)] = True
+            self.assertEqual(first_by_blocks(wrong), model.first_error(wrong))
+
     def test_burst_join_matches_longest_run(self):
         rng = random.Random(4)
         for trial in range(300):
@@ -205,6 +256,19 @@
             self.assertEqual(self.detected_words(name, index), self.expected_words(name, index),
                              f"segment {index} set {name}")
 
+    def test_first_error_from_expect_files(self):
+        for index, lowest in ((0, 12), (50, 127), (51, 640), (52, 513), (58, 0), (62, 3)):
+            track = model.segment_track(index)
+            words = self.cases.segments[index]
+            verdict, _ = model.run_segment(model.unpack_samples(words[:128]),
+                                           self.cases.coef_a[8 * track:8 * track + 8],
+                                           self.cases.g0, self.cases.g1, self.cases.threshold,
+                                           model.unpack_bits(words[128:]), track)
+            decisions = model.unpack_bits(self.expected_words("a", index)[:16])
+            wrong = [d != r for d, r in zip(decisions, model.unpack_bits(words[128:]))]
+            self.assertEqual(verdict.first_error, wrong.index(True), f"segment {index}")
+            self.assertEqual(verdict.first_error, lowest, f"segment {index}")
+
     def test_corrupted_expectation_is_caught(self):
         corrupted = list(self.expected_words("a", 50))
         corrupted[16 + 127] ^= 1 << 56
