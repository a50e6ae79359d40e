Reference buffer, lookup order and lane_busy
============================================

Five faults of the reference buffer and of STATUS were shown at the ports of the three-lane
block, of the four-lane derivative and of the three-lane sources with ``LANES = 2``. Four of them
blocked the reference port for good or gave verdicts with wrong counts and no flag. All RTL
changes for them were made together (79c929b to 13af1b5) and laid out once, and the three-lane
block now carries release 1.1's first-error field in its own sources (b6930c0).

Faults and mends
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Fault
     - Cause
     - Mend
   * - Two late references of one track, or two dropped openings, block the port
     - One discard mark per track. The second mark replaced the first, so both late references
       were stored and nothing freed their slots.
     - A mark per seq value. Any first beat that is taken clears the marks of its seq and the two
       before it, and a mark lapses at the lookup or drop two segments on.
   * - A dropped opening frees the slot of a segment still in grading
     - ``holds_seq`` counted a slot in grading, so a drop or lookup with the same tag (seq + 4)
       freed it and set no mark.
     - Only the graded segment's own release frees a slot in grading. A drop or lookup with the
       same tag sets its own mark.
   * - The reference of a segment lost to a core reset blocks the port
     - Nothing released it, and the lookup two segments on took it for a later reference.
     - At each lookup or drop of seq s, an unread reference of seq s - 1, or of the other tag in
       this slot with the first beat of s held behind it, is released unless its segment is open
       and waits for its lookup (a table of the lanes' opened segments).
   * - A segment far ahead of an older one gets wrong counts
     - Lookups were taken in opening order, so the younger segment was looked up a block late,
       after its block 0 had been compared with a stale buffer.
     - Lookups are taken as they come. A lane that opened later and graded seq + 1 tells a lookup
       that its own reference will not come (the one case the order covered).
   * - STATUS.lane_busy clears while verdicts wait
     - lane_busy was the lane's busy or the dispatcher's entry.
     - A count per lane in the grading unit, up at the opening and down a cycle after the verdict
       has left the port.

The specification's Reference buffer section, the interface's Reference port and Registers text
and the integration notes state the new rules (630c756, 9caef52). The interface now names the one
case in which a reference complete by its segment's 32nd beat is still dropped: the segment four
before it missed its own reference and the references of the two segments between were left out.

Tests
-----

Each fault has a directed case in an existing run of the testbench, since the sign-off takes
twelve runs. All failed on the RTL of 72424ec and pass after the mend, in the three-lane bench,
the derivative's bench (four lanes) and, run by hand from a copy, with ``LANES = 2``.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Run, case
     - Before the mend (72424ec)
     - After
   * - ``late_ref``, track 22: two references late
     - reference port blocked: segment 67 has 1 of 16 beats taken 4,000 cycles after its first
     - pass
   * - ``disable``, track 23: two dropped openings
     - reference port blocked (segment 46)
     - pass
   * - ``disable``, tracks 25 and 26: drops while seq - 4 is graded
     - a reference went into the slot of a graded segment before its verdict; segment 43 got
       no_reference (expected errors 315)
     - pass with three and four lanes; track 26 fails with two lanes (listed below)
   * - ``core_reset``, track 27: a segment lost to a core reset
     - reference port blocked (segment 46), and the next two segments got no verdict
     - pass
   * - ``same_track``: a segment 17 and 40 beats ahead, other track and same track
     - four wrong verdicts (errors 386 against 1)
     - pass
   * - ``stalls``: STATUS with verdicts waiting at the port
     - STATUS read 00000000, expected 00000700
     - pass in all three seeds

Listed miss: with two lanes, track 26's seq + 5 waits for a lane, so the reference of seq + 7
begins before the drop of seq + 5. The mark of seq + 3 still stands, because the references of
seq + 5 and seq + 6 are left out, and it drops that reference as the late one of seq + 3. This is
the case that the interface now names. The test expects the reference to be taken and stays in.
The bench does not check a lane with several verdicts waiting at once for lane_busy.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
   * - RB1
     - 79c929b
     - release 1.0's layout +27.0 ps at the ECO stage, the derivative's top level +11.4 ps
   * - RB1S
     - 79c929b
     - sign-off of release 1.0's layout: 28 checks pass, ``mutants`` fails with 13 of 20 control
       mutants (below)
   * - RB2
     - 9caef52
     - top level -38.3 ps, ``vrd_ready`` into the verdict queue, whose input now also fed the
       lane counts; release 1.1's ECO -292.8 ps
   * - RB3
     - 13af1b5
     - the departure registered before the counts: top level +21.0 ps, release 1.0 +22.1 ps;
       release 1.1's ECO -45.8 ps
   * - RB4
     - b6930c0
     - the three-lane block with first_error laid out from its sources: +12.3 ps after the ECO
       stage; its sign-off failed only ``structure`` on the allowed constant outputs of release 1.0
       (bits 52:43 now carry first_error), fixed in 87827da

The ECO of release 1.1 on the mended base failed on the new logic of the ``vrd_ready`` port path.
The base's hold repair had put a delay cell (HB1xp67) at the port, and the patch script copies the
cell that the port drives as the ECO's own port buffer (-292.8 ps). Taking the buffer behind the
delay cell left -45.8 ps, where the new cells stood up to 28 um apart in a zigzag from their
anchors and repair only resized them; a higher price for area made it -55.1 ps. Neither change
was kept. Since the mended RTL had to be laid out again anyway, the three-lane block now holds
the first-error field in its own sources and is laid out whole, and the ECO's make files stay in
the tree at 3d32774.

Mutants
-------

The mutant draw comes from each expression's text. The old draw (72424ec, run again) had a
control mutant in the reference buffer's discard reset, which the mend removed. Its replacement
inverts bit 1 of lane 0's read-slot count. Only bit 7 of that count leaves the counter, and it
rises on the 127th step from 1 as without the mutant, so the mutant changes no output. The
sign-off command leaves it undecided, and with the six traced survivors of earlier runs the
control bar (14 of 20) cannot be met. ``make check-mutant-equivalence`` proves the mutant
equivalent (miter of lane_schedule with and without it, ABC's dprove then PDR, 16 minutes) and
``tests/mutant_equivalence_fails.sh`` shows it refuting a mutant of the same module that steps the
write count by two (in 1.4 s). The same change on bit 0 of the slot count, which would shorten only
the flush periods, was tried first and left undecided: a bounded run of 140 cycles from reset does
not reach a flush period. The row stands
in ``signoff/pending`` as a tool row. The derivative's top level still passes its mutant bars.

Whole sign-off, MS6
-------------------

Run MS6 cloned 87827da into an empty folder beside the specification's lock, linked ``build/`` to
an empty folder and ran, with an empty home folder:

.. code-block:: text

   make signoff THREADS=8 SIGNOFF_ARGS=--record LANE_SIGNOFF_ARGS=--record X4_SIGNOFF_ARGS=--record

It took 3,999 s and exited 0:

.. code-block:: text

   SIGNOFF OPEN hurley_sova (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sova_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS hurley_sova_x4: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   mutant_equivalence: 1 of 1 mutants proved to change no output
   x4 checks: 10 passed, 0 failed

``record`` is not applicable because ``--record`` wrote each configuration's rows of
``runs/signoff.csv``. The lane's rows equal MS4's; its layout did not change.

.. list-table:: Before and after the mend
   :header-rows: 1

   * - Figure
     - Release 1.1 (W7) / 2.0 (MS4)
     - Release 1.2 / 2.1 (MS6)
   * - three lanes: setup, hold
     - +20.6 ps, +10.2 ps
     - +12.3 ps, +7.2 ps
   * - three lanes: cells (synthesized), cell area, power, IR
     - 86,178 (patched RTL), 12,760 um2, 126.8 mW, 1.18%
     - 87,079, 13,061 um2, 127.2 mW, 1.33%
   * - top level: setup, hold
     - +33.1 ps, +10.6 ps
     - +24.5 ps, +11.8 ps
   * - top level: cells (synthesized), cell area, power, IR
     - 15,424, 3,130.7 um2, 153.1 mW, 0.86%
     - 15,847, 3,187.4 um2, 153.3 mW, 1.04%
   * - control mutants, three lanes / top level
     - 14 of 20 / 14 of 20
     - 13 of 20 (open) / 14 of 20
   * - capacitance within 10%, three lanes / lane / top level
     - 65.7% (W5) / 72.1% / 60.3%
     - 65.7% / 72.1% / 56.8%
   * - global-route WNS apart, three lanes / lane / top level
     - 0.1 (W5) / 15.1 / 10.9 ps
     - 19.5 / 15.1 / 1.2 ps

Not run: the release runs (``signoff run --release``) on MS6's build, which the three-lane
block's open mutant row would stop, and the hand-off views of the three-lane block beyond the
views check. The derivative's views were written and checked in ``make x4-checks``.
