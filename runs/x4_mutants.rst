Surviving mutants of the four-lane derivative (run M2)
======================================================

The four-lane derivative runs release 1.1's RTL with ``LANES = 4`` (``build/x4/src``, written by
``make x4-src``). In its sign-off run XW4 the testbench caught 27 of the 30 mutants drawn over all
modules and 14 of the 20 drawn in control logic. Both bars were met, but nine mutants survived. We
traced each of them in the derivative's RTL against "Hurley-SOVA interface" and the Hurley-SOVA
specification. Eight change no port for any legal input. The ninth, a stuck bit of the target tap
g0, shows only with a target that the main cases never use, and a new testbench now catches it.

Target testbench
----------------

``x4/tb/target_tb.sv`` (top ``target_tb``) drives ``hurley_sova`` with its default ``LANES = 4``
and reads nothing but its ports. It writes TARGET = 0xF3E7 (g0 = -25, g1 = -13) and THRESHOLD =
63. These are the bitwise complements of the main cases' 0x0C18 and 64, so between the two
testbenches every bit of both registers is seen at 0 and at 1. Sixteen segments, each on a track
of its own and with its reference sent ahead, go through in the four-lane rotation of the
interface specification (Sample port), and each lane detects four of them. Every verdict is
compared field by field with the reference model's, and every lane must give one. The run
``test=steady`` keeps the ports busy, and ``test=gaps`` (seed 2) adds random gaps on the sample and
reference ports and low stretches on ``vrd_ready``. Each run takes about 7,700 cycles and 0.2 s.

``python3 x4/tb/target_cases.py`` writes the cases into ``x4/tb/cases/``: a channel with
transition jitter and white noise for that target, a coefficient set trained on it for each track,
and the verdicts of release 1.1's model (``build/x4/src/model``). The cases stay out of
``tests/cases/``, because ``eco/eco.mk`` copies and hashes every entry that ``tests/cases/*``
matches, and a folder there stops ``make eco-src`` and ``make x4-src`` (``sha256sum`` cannot read
a directory). The testbench is the ``[[extra_bench]]`` of ``signoff/hurley_sova_x4.toml``. The
sign-off command builds and runs it in its mutants check, so ``make x4-function-ci`` runs it as
well. ``make`` has no target of its own for it.

Survivors
---------

Places are in ``build/x4/src/rtl``, and the lane is the one that the mutant sits in.

.. list-table::
   :header-rows: 1
   :widths: 8 18 20 54

   * - Mutant
     - Place
     - Change
     - Trace and verdict
   * - 3
     - ``branch_metrics.sv:148``, lane 1
     - bit 2 of 64 e0 - p1 e1 - p2 e2 inverted, before the rounding
     - The rounding (F + 32) >> 6 changes value only where F crosses 64k + 32, which is the start
       of an aligned group of eight. Flipping bit 2 keeps F inside its group, so the whitened
       error is the same for every input. No port changes.
   * - 19
     - ``clock_gate.sv:9``, lane 3, gate of coefficient set 0
     - clock inverted at the gate's clock pin
     - Set 0 then loads on the falling edge, half a cycle early, with the same word, because the
       feed word and the gate's enable come from registers. A set is written only while it is
       idle. Its next user is the segment whose snapshot word ends the load. Its previous user,
       two segments back, left the branch metrics long before, since the segment in between
       took 128 beats. Stages that load every cycle pass set 0's values only in slots without a valid
       sample. No port changes.
   * - 31
     - ``branch_metrics.sv:109``, lane 1
     - bit 4 of g0 stuck at 1 in y - g0 + g1 (a_k = 1, a_k-1 = 0)
     - The main cases use g0 = 24 (0x18), whose bit 4 is already 1, so the main testbench cannot
       see it. The missing test is a target with bit 4 of g0 clear. The target testbench (g0 =
       -25, 0xE7) catches it in both runs, where the lane computes with -9 and all four of its
       verdicts differ.
   * - 90
     - ``sova_lane.sv:228``, lane 0
     - block end stuck at step valid, so the best-state search and the final limits reload at
       every step
     - T takes the best state and the final limits in its first read cycle, at least two cycles
       after the block's last step. When the next block's first sample issues at the period start, its
       step reloads the final limits in the cycle before and the best state only at the edge
       where T takes it, so T starts from the right state. The final limits count only on a
       segment's last block. To reach them there, the next segment's first sample would have to
       issue in the cycle after the last one, and it comes at least five cycles later. No port
       changes.
   * - 97
     - ``lane_schedule.sv:133``, lane 3
     - block number resets to 2 instead of 0
     - After a reset only a first sample can start a period, so the first start is an opening
       and loads the block number with 0. The reset value reaches only D's block number in the
       second period, whose D run is off because no block was written before it, and D's block
       number is loaded again before D's next run. No port changes.
   * - 100
     - ``grader.sv:355``
     - the error run at the bottom of T's block 7 cleared to 1 instead of 0 when a segment
       begins
     - The value is written again at T's comparison of bit 896, the bottom of block 7, which
       every segment reaches after it begins (at the block-2 lookup) and before its verdict is
       formed (after D's block 6). No port changes.
   * - 104
     - ``coef_sets.sv:62``, lane 0, set 1
     - g0 loads byte 2 of every set word, not only of the snapshot word
     - The snapshot word is always the last of the nine words of an opening, so g0 ends with the
       snapshot's value before the segment's first sample, and the set is idle while it loads.
       No port changes.
   * - 105
     - ``lane_schedule.sv:177``, lane 1
     - the open segment's track loads every cycle
     - It is used only for the tag that goes to the grader in the period that writes block 2.
       At that period's start the FIFO's head holds a beat of the same segment, whose set holds
       its track, so the tag is the one that the opening loaded. No port changes.
   * - 106
     - ``lane_schedule.sv:157``, lane 0
     - bit 1 of the slot count's next value inverted while it counts
     - From 1 the count runs 1, 0, 3, 6, 5, 4, 7, 10 and so on. It first sets bit 7 in the
       128th cycle of the period, as the true count does, and bit 7 then holds. Only bit 7 is
       read. No port changes.

Mutants 3, 97 and 106 change no port for any input. The others rely on the order of traffic that
the specifications allow. The sign-off command's proof settled none of the eight.

The five cycles of mutant 90 are the smallest gap between a segment's last sample and the next
segment's first in one lane, measured over the main testbench's twelve runs with a monitor on
each lane's schedule that is not kept. They come from the dispatcher's opening sequence: it opens
the next segment only after the 128th beat has freed the lane and then sends eight table words
and the snapshot word ahead of the opening beat. Lanes 2 and 3 came closest in the workload run,
with 9 and 10 cycles, and lane 0 gave the 5 cycles in the late_ref run.

Figures
-------

Run M2 is ``signoff run signoff/hurley_sova_x4.toml --only lock,design,bench,coverage,mutants -j 4
--out /var/cache/hurley_mutants/run2`` on the RTL of XW4 with the target testbench. The draw is
XW4's, mutant for mutant.

.. list-table::
   :header-rows: 1

   * - Figure
     - XW4
     - M2
   * - all mutants caught (at least 85%)
     - 27 of 30, 90.0%
     - 28 of 30, 93.3%
   * - control mutants caught (at least 70%)
     - 14 of 20, 70.0%
     - 14 of 20, 70.0%
   * - others proved equivalent
     - 2 (numbers 17 and 27)
     - 2 (the same)
   * - coverage, lines / branches
     - 99.76% / 99.00%
     - 99.76% / 99.00%

Report lines of run M2::

    PASS  bench        16 of 16 items passed, 141 s
    PASS  coverage     3 of 3 items passed, 145 s
    PASS  mutants      2 of 2 items passed, 696 s
    all 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
    control 70 % (at least 70), 14 of 20 caught (0 others proved equivalent)
    note: all: 90.0% by the design's own bench alone, which is what binds at a release
    SIGNOFF PARTIAL hurley_sova_x4 (not signed off): 5 passed

Both runs of the target testbench passed on the unmutated RTL in the mutants check, and in the
simulator with ``tools/sim.mk``'s options. Mutant 31 in run M2 (``test=gaps``; ``test=steady``
fails on the same four segments)::

    BENCH FAIL at cycle 4387: case 1 (track 8 seq 1 lane 1): errors 45 low_margin 222 burst 3 no_reference 0 first_error 35, expected 5 37 2 0 458
    BENCH FAIL at cycle 5450: case 5 (track 28 seq 1 lane 1): errors 75 low_margin 246 burst 4 no_reference 0 first_error 1, expected 27 95 3 0 1
    BENCH FAIL at cycle 6511: case 9 (track 16 seq 1 lane 1): errors 93 low_margin 262 burst 5 no_reference 0 first_error 13, expected 51 125 5 0 5
    BENCH FAIL at cycle 7568: case 13 (track 4 seq 1 lane 1): errors 177 low_margin 313 burst 6 no_reference 0 first_error 1, expected 120 200 6 0 1
    BENCH FAIL: 4 errors

With a copy of the cases in which case 4 expects 22 errors instead of 21 (``+cases=`` names the
folder), the unmutated RTL fails::

    BENCH FAIL at cycle 5391: case 4 (track 23 seq 0 lane 0): errors 21 low_margin 69 burst 2 no_reference 0 first_error 41, expected 22 69 2 0 41
    BENCH FAIL: 1 errors

Run M1 (``/var/cache/hurley_mutants/run1``) gave the same figures with an earlier form of the
testbench, whose runs were selected by ``+seed`` and ``+gaps`` and whose cases lay in
``tests/cases/x4/``.

Not done
--------

* At a release only the design's own testbench counts, and there the figures stay XW4's (27 of 30
  and 14 of 20).
* The gap of mutant 90 was measured and follows from the opening sequence, but no proof covers
  every order of beats.
* Gate-level simulation and the other checks of the sign-off command were not run, so the target
  testbench has not run on the netlists.
* No other draw of mutants (``--seed``) was tried.
