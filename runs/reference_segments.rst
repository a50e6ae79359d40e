Reference buffer, the segment a reference belongs to
====================================================

Releases 1.2 and 2.1 still mistook which segment a reference belonged to. Three faults showed at
the ports of the three-lane block, of the four-lane derivative and of the sources with
``LANES = 2``: an in-time reference was dropped, and a late or lost reference was graded as the
segment four on, with no_reference clear. All RTL changes for them were made together (12a6ff7)
and both configurations were laid out again.

Faults and causes
-----------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Fault
     - Cause
   * - The in-time reference of segment E is dropped when the references of A, B and C (four,
       three and two segments before) were left out
     - A's discard mark lived until the lookup of seq + 2, and C's lookup came long after E's
       reference had begun. D's first beat cleared only the marks of seq 3, 2 and 1.
   * - A late reference, with two open segments of its track behind it, is stored and graded as
       the segment four on
     - The mark of seq s ended at the first lookup or drop of seq s + 2, a few cycles after its
       own when several segments of a track are open, or at an older segment looked up late.
   * - The references of two segments lost to a core reset are graded as the segment four on,
       or hold the port for over 2,000 cycles
     - A lookup released a lost reference of seq - 1, but counted one with the other tag in its
       own slot as a later reference unless a first beat of its own seq waited behind it.

Under the port rules of release 1.2 these cases cannot all be told apart with a 2-bit seq. In
the third fault as first seen, A's reference began three cycles after B's last sample beat. By
then the reference of the segment two after C may begin, and it has A's seq, so no buffer can
know which of the two it is.

Rules and mend
--------------

A reference may now begin only before its segment's 121st sample beat has transferred, besides
at most two segments ahead of the oldest segment of its track not sent in full. Both bounds are
seen at the buffer manager's ports. A reference that begins then belongs to the oldest segment
not sent in full or to one of the two after it, whose seq values differ. Only references that
were late anyway are affected: the lookup comes after the 32nd sample beat.

The buffer follows the rules with two reports from the dispatcher, which sees every sample beat
(specification, section "Reference buffer"):

- A discard mark is set by every lookup without a complete reference and is cleared when the
  dispatcher sends that segment's 121st beat to its lane. Before that beat only the segment's
  own late reference can begin with its seq, and after it that reference may no longer begin.
  The mark ends at the 121st beat rather than the last, because the port rules count sample
  beats at the port, while the dispatcher, with its two-entry holding buffer, may send a
  segment's last beat to its lane after the reference four on has begun.
- A sample beat that no open segment takes belongs to a segment whose opening was dropped or
  that the block lost to a core reset. The dispatcher reports it, and it frees an unread slot
  with its track and seq. At least eight such beats follow the first beat of that segment's
  reference. A held first beat is dropped by such a beat too, except in its first cycle in the
  holding register: a stray beat then may have transferred before it and belong to the segment
  four back.
- A held first beat keeps what it has seen, so a reference that waits in the holding register
  across the end of its mark is still dropped.

Dropped openings no longer take the control register, since their stray beats do the same
work, and the rules that kept a mark from being set (a later reference begun, a younger lane
graded) are gone, since a mark now only ever meets its own segment's reference. The lookup's
release of older unread references stays, for references sent outside the rules. The
exception that the interface had added to "always in time" is removed.

Tests
-----

Each fault has a directed case in an existing run of the testbench, since the sign-off takes
twelve runs. Every case failed on the RTL of 2638c46 and passes on 12a6ff7, run by hand with
``LANES = 2``, 3 and 4 (seed 1; seeds 1 to 16 of both runs agree).

.. list-table::
   :header-rows: 1
   :widths: 28 12 40 20

   * - Run, case
     - Lanes
     - Before the mend (2638c46)
     - After
   * - ``late_ref``, track 14: in-time reference after three left out
     - 2, 3, 4
     - segment 73 got no_reference, expected first_error 66
     - pass
   * - ``late_ref``, track 15: late reference with two open segments behind it
     - 3, 4
     - segment 78 graded with 529 errors although its own reference was not sent
     - pass
   * - ``late_ref``, track 15, second pass (B 80 beats ahead of A)
     - 2
     - segment 84 graded with 529 errors
     - pass
   * - ``core_reset``, track 12: two lost segments with their references after the reset
     - 2, 3, 4
     - segment 52 graded with 533 errors, no_reference clear
     - pass
   * - ``core_reset``, track 13: as track 12, and the next segment's reference late
     - 2, 3, 4
     - reference port blocked: 1 of 16 beats taken 500 cycles after the first (2,613 cycles
       with the limit raised)
     - pass, taken within 51 cycles
   * - ``disable``, track 26 (listed miss of releases 1.2 and 2.1)
     - 2
     - segment 43 got no_reference, expected errors 315
     - pass

With two lanes, the late-reference case of track 15 in its first form cannot fail: C opens only
after A has ended, so its lookup comes after A's late reference, which the old mark still
dropped. The second pass, in which B runs 80 beats ahead of A, shows the fault.

The bench now keeps its own source to the new rule. A first reference beat is offered only while
at most 119 beats of its segment have gone, and a check fails a run whose first reference beat
transfers after its segment's 121st beat (seen to fail with the latest reference moved to beat
124: "reference of segment 8 (track 3 seq 0) began after 124 sample beats of its segment"). Two
cases of ``late_ref`` broke the rule and were brought within it: track 3's reference after the
verdict now begins at beat 112 and is still dropped by its own mark, and with four lanes track
21's fourth segment opens 16 beats behind the third, so that its late reference begins at beat
107 instead of 122.

Two mutants outlived the first runs on the mended RTL, and each got a directed case:

.. list-table::
   :header-rows: 1
   :widths: 35 35 30

   * - Mutant
     - Case
     - With the mutant
   * - three lanes and top level, survivor 7 (all): bit 0 of the stray beat's seq stuck at 1 in
       the held first beat's comparison
     - ``disable``, track 27: a reference of seq 1 waits in the holding register behind the slot
       of seq 3 in grading while the dropped beats of seq 0 pass
     - segment 50 got no_reference (expected errors 1), with 2, 3 and 4 lanes and seeds 1 to 40
   * - top level, survivor 98 (control): ``stored == '0`` stuck at 1 in the verdict queue's
       bypass, so a verdict formed as the output register frees with entries stored is lost.
       The late_ref run caught it until its timing changed with the cases above.
     - ``stalls``: one segment per lane, vrd_ready held low for 3 to 6 cycles after vrd_valid
       rises and then high every other cycle
     - "verdict of segment 43 (track 19 seq 0) lost", with 3 and 4 lanes and seeds 3, 7 and 13

With two lanes the stalls case forms only two verdicts five cycles apart, so it cannot catch the
verdict queue's mutant there, and it catches it only with a hold of 4 cycles, so a change of the
lanes' or the grader's latency could move it out of the sweep.

Weaknesses of the bench, seen and not mended: a late reference that misses the limit is counted
on the summary line but does not fail the run, so a slower seed could quietly weaken the
late-reference cases of tracks 23 and 27; the check that a reference is taken counts from the
call, not from its first beat; and references are sent in plan order, one per track at a time,
so a late reference holds back every later one, and the port never has a late reference and
other traffic waiting together.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
   * - RS1
     - 12a6ff7
     - three lanes: 86,226 cells synthesized, +21.1 ps and hold +7.5 ps after the ECO stage; the
       routed checks +19.7 ps and +7.5 ps, capacitance 67.1% within 10%. Top level: 16,564
       cells, +20.0 ps at the ECO stage, routed checks +13.1 ps and +9.5 ps, capacitance 54.5%
       of 4,122 (CC0). The lane is unchanged.
   * - RS1F
     - 12a6ff7
     - sign-off source checks of the three lanes: bench, coverage (99.6%, 98.8%) and
       throughput 93.84%, latency 302 cycles; mutants 93.3% (28 of 30) and control 65% (13 of
       20), the same control survivor 109 left undecided
   * - RS1X
     - 12a6ff7
     - derivative's bench and second bench: all runs pass, throughput 94.70%, latency 302
   * - CC3
     - 93da2e6
     - top level on the layer values and model fitted to three layouts together: routed checks
       +22.3 ps and +10.1 ps, capacitance 56.3% of 4,034 (record "Capacitance correlation of the
       four-lane derivative")
   * - MS7
     - 0d5a75e
     - ``make signoff THREADS=8`` from a clean checkout with an empty HOME and ``--record`` on all
       three configurations, 4,005 s. Three lanes SIGNOFF OPEN, 27 checks passed and
       ``mutants`` on its listed tool row (13 of 20, survivor 109 undecided again); lane SIGNOFF
       PASS, 27 checks, with MS6's figures; top level SIGNOFF PASS, 29 checks. Every own check
       passed, the mutant proof and the ten across the derivative's levels among them.

MS7's figures are the README's. The three lanes have 86,205 cells by the sign-off command's
count, which leaves out the 21 SRAMs that RS1's 86,226 from the synthesis report holds; the
timing is RS1's (setup +19.7 ps at SS, hold +7.5 ps at FF). The correlation check gave:

.. list-table::
   :header-rows: 1

   * - Level
     - Capacitance within 10%
     - WNS, global route against signed off (ps)
   * - three lanes
     - 67.1% of 6,938 nets
     - ``clk`` +16.4 / +19.7, ``aclk`` +188.8 / +164.5
   * - lane
     - 72.1% of 1,137
     - ``clk`` -0.3 / +14.8
   * - top level
     - 56.3% of 4,034
     - ``clk`` +32.8 / +22.3, ``aclk`` +118.3 / +122.0

The top level's capacitance stays at CC3's figure and below release 2.0's 60.3%, for the cause
given in ``x4_correlation.rst``. The three-lane ``aclk`` difference of 24.3 ps meets the 25 ps
target with little to spare; its paths were not studied further, since ``aclk`` has 164.5 ps of
slack.

A dropped beat and the reference four on
----------------------------------------

Releases 1.3 and 2.2 let every sample beat of no open segment free an unread slot of its track and
seq, and drop a held first beat of that tag after its first cycle in the holding register. The
dispatcher reports such a beat when it drops it, which can be many cycles after the beat
transferred, because a beat waits in the dispatcher's two-entry buffer behind an opening beat
whose set is loaded, or behind a beat whose lane FIFO is full. In the failing case a segment A is
lost to a core reset at its 10th beat, and its last beat is held behind another track's opening
beat. The buffer manager may send the reference of the segment four on (E, same seq) as soon as A
has been sent in full, so E's reference begins while A's last beat still waits. The report of that
beat then freed E's filling slot, or dropped E's first beat held behind the reference of C, and E
got no_reference although its reference was in time. The same happens with A's opening dropped
while enable is clear.

The mend is b5a2d07. The dispatcher marks each buffered sample beat when a first reference beat of
the same track and seq transfers in the beat's own cycle or while the beat waits, and it never
reports a marked beat. Such a reference began after the beat, so it belongs to a later segment. A
dropped beat therefore acts only on references that began before it transferred, however long it
waits, and the reference buffer's one-cycle allowance is gone. The lost segment's own reference is
still released, since it begins before the segment's 121st beat, and at most two of the eight
beats after that are still buffered when the reference four on may begin. The port rules are
unchanged, and so are throughput (93.84%), latency (302 cycles) and the port's pause bound.

Tests of the mend
~~~~~~~~~~~~~~~~~

One testbench task (``lost_tail_case``) runs the three cases: track T sends segments A to E (seq 3,
0, 1, 2, 3), A and B are lost, and the sample source holds A's last beat until another track's
opening beat has gone and sends it right behind that beat, so the block holds it while the opening's
set loads. E's reference begins as soon as the two-ahead rule allows. The run fails with "so the
case was not reached" unless A's last beat follows B's, comes right after the opening and before
E's first reference beat, and ``smp_ready`` stays low from that beat through E's first reference
beat. These checks were seen to fire with the hold removed and with E's reference delayed by 30
cycles.

.. list-table::
   :header-rows: 1
   :widths: 32 40 28

   * - Run, case
     - Before the mend (396e4be)
     - After (b5a2d07)
   * - ``core_reset``, track 28: A and B lost to a core reset
     - segment 63 got no_reference, expected errors 4, burst 1, first_error 215
     - pass
   * - ``core_reset``, track 30: as track 28, with C's reference sent after the reset, so E's
       first beat waits for its slot
     - segment 69 got no_reference, expected errors 1, burst 1, first_error 76
     - pass
   * - ``disable``, track 28: A's and B's openings dropped while enable is clear
     - segment 56 got no_reference, expected errors 4, burst 1, first_error 215
     - pass

Each case fails and passes so with ``LANES = 2``, 3 and 4 and on the four-lane derivative's
sources, and on the mend seeds 1 to 8 of both runs pass in every configuration. Throughput and
latency do not change (93.84% and 94.70%, 302 cycles). The cases have weaknesses. E's reference
always begins in the first cycle of the dropped beat's wait, which lasts about 12 cycles, and only
the wait for an opening's set is covered, not the waits for a lane, a verdict queue entry or a full
lane FIFO. The check that the beat is still held reads ``smp_ready``, so a change to the sample
port's buffering would make the cases report "not reached".

Layouts of the mend
~~~~~~~~~~~~~~~~~~~

Each trial started from MS7's build and redid the stages whose inputs changed, at ``THREADS=8``,
and was judged by the routed checks and the correlation check against them. The lane's sources
did not change, so the lane stays MS7's.

.. list-table::
   :header-rows: 1

   * - Trial
     - Layout
     - Capacitance within 10%
     - WNS apart (ps), slack
   * - T1
     - top level of 396e4be, global route with M2 at 0.45 of its tracks (the others at 0.8)
     - 54.6% of 4,065
     - ``clk`` 12.0, ``aclk`` 2.6; setup +17.8 ps
   * - T1N
     - top level of 396e4be, detailed router with its timing turned off
     - 59.1% of 4,026
     - ``clk`` 15.1, ``aclk`` 3.6; setup +17.7 ps
   * - T2
     - top level of b5a2d07, flow unchanged
     - 55.4% of 4,136
     - ``clk`` 16.5, ``aclk`` 8.8; setup +16.1 ps, hold +11.5 ps
   * - T2N
     - top level of b5a2d07, detailed router with its timing turned off
     - 59.5% of 4,138
     - ``clk`` 0.7, ``aclk`` 8.9; setup -1.1 ps (``vrd_ready`` to the verdict queue)
   * - T3
     - three lanes of b5a2d07, flow unchanged
     - 66.7% of 7,211
     - ``clk`` 4.3, ``aclk`` 32.5 (over 25); setup met
   * - T3N
     - three lanes of b5a2d07, detailed router with its timing turned off
     - 65.4% of 7,212
     - ``clk`` 0.7, ``aclk`` 36.7; setup met

The detailed router, when it times the nets, sets their layers and spacing by slack, which the
global route cannot foresee. Long nets change layers wholesale: of the top level's nets whose
guides lie mostly on M2 (71% of their guides), only 27% of the routed wire stays on M2, and 38%
goes to M4 and 24% to M6. With its timing turned off the router still moves as much wire between
layers, but the top level's share rose by 3.7 and 4.1 points on two netlists (T1N, T2N). It did not
reach release 2.0's 60.3%, and on T2N the ECO stage left ``clk`` 9.1 ps short on the ``vrd_ready``
input paths by its own timing (sign-off -1.1 ps), which its repair may not touch with the cells
held in place. On the three lanes the same change lost 1.3 points (T3N). Fewer global-route
tracks on M2 (T1) moved the guides but not the routed wire. None of these was kept.

Refits did not help either. The three-lane layer values and model fitted to MS7's and T3's layouts
together foresee 67.0% of T3's nets and 67.3% of MS7's, within a point of the files in force, and
the top level's fitted to T1N and T2N foresee 57.7% and 57.0% of them, below the files in force on
the same layouts. So the mend's layout is built with the flow and fitted files of release 1.3 and
2.2. Scaling every estimate by one factor would have put T2N at 60.5% (factor 1.01) but T1N only
at 59.4%, which is within the spread between two netlists and was not pursued.

MS8 is one ``make signoff THREADS=8`` from a clean checkout of eb5429d with an empty HOME and
``--record`` on all three configurations (4,280 s). It repeats trials T3 and T2 exactly. The
three lanes ended SIGNOFF OPEN with 27 checks passed and ``mutants`` on its listed tool row (13 of
20, the same survivors, 109 among them), the lane and the top level SIGNOFF PASS with 27 and 29
checks, and every own check passed. Its bench ran without the three cases above, which were
committed after eb5429d and run in CI.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup (SS), hold (FF)
     - Capacitance within 10%
     - WNS, global route against signed off (ps)
   * - three lanes
     - +18.3 ps, +8.9 ps
     - 66.7% of 7,211 nets
     - ``clk`` +14.0 / +18.3, ``aclk`` +214.6 / +182.1 (32.5 apart, open)
   * - lane
     - +14.8 ps, +9.7 ps
     - 72.1% of 1,137
     - ``clk`` -0.3 / +14.8
   * - top level
     - +16.1 ps, +11.5 ps
     - 55.4% of 4,136
     - ``clk`` -0.4 / +16.1, ``aclk`` +160.6 / +151.8

The three-lane ``aclk`` miss lies on the input path ``s_axi_arvalid`` to ``s_axi_arready``. Its
data path is 545 ps at the global route and 576 ps signed off, since the wires of its buffers
extract 10 to 18% above the estimate, while sign-off takes the port's reference register 25 ps
earlier on the tree and the capture clock arrives 26 ps earlier, which nearly cancel. On release
1.3's layout the same path was 24.3 ps apart.
