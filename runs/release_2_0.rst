Release 2.0: the four-lane derivative
=====================================

Release 2.0 of Hurley-SOVA is the four-lane derivative ``hurley_sova_x4`` at commit
13c5559. Releases 1.0 (00aeea8) and 1.1 (5f67b0a) stand beside it and build as before.

What was built
--------------

Run MS4 cloned d8f599d into an empty folder beside the specification's lock, linked ``build/`` to
an empty folder and ran, with an empty home folder:

.. code-block:: text

   make signoff THREADS=8 LANE_SIGNOFF_ARGS=--record X4_SIGNOFF_ARGS=--record

That built release 1.0 from synthesis to GDS, release 1.1's ECO on it, the derivative's sources,
the lane and its views and the top level, all with eight threads, and then ran the whole sign-off
on the four configurations one after the other, each followed by its own checks: release 1.0 and
its checks, release 1.1 and its checks, the lane with ``--record``, the top level with
``--record``, and the own checks across the derivative's levels (``make x4-checks``), which now end
with the hand-off views and their check. It took 9,082 s (151 minutes), while CI's run on ecfdc4b shared the machine for 23 of them.

Afterwards, on the same build:

.. code-block:: text

   signoff run signoff/sova_lane.toml --release
   signoff run signoff/hurley_sova_x4.toml --release
   git pull && make x4-views x4-check-views

The release runs are MS4R (lane, then top level). The last line brought the clone to
13c5559, whose views rule also copies the constraints as sign-off read them at each
corner, and wrote the hand-off folder again (run V1). No layout stage ran again: every stage's
inputs were unchanged.

Whole sign-off, MS4
-------------------

.. code-block:: text

   SIGNOFF PASS hurley_sova: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hurley_sova-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sova_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS hurley_sova_x4: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The lane's and the top level's ``record`` is not applicable because ``--record`` wrote their rows
of ``runs/signoff.csv``, which is the file committed. The lane's rows equal MS2's; the top level's
changed with XR13 (setup +15.5 to +33.1 ps, hold +9.9 to +10.6 ps, cell area 3,080.1 to
3,130.7 um2, power 153.03 to 153.10 mW, wire 257,362 to 257,593 um).

.. list-table:: Release 2.0 against its limits (MS4)
   :header-rows: 1

   * - Figure
     - Limit
     - Lane
     - Top level
   * - setup, functional, worst corner (SS)
     - met
     - +14.8 ps
     - +33.1 ps
   * - hold, worst corner (FF)
     - met
     - +9.7 ps
     - +10.6 ps
   * - setup in shift (SS)
     - met
     - +3.89 ns
     - +2.59 ns
   * - cells
     - top level 31,000 planned (the lock), at most 46,500 by the size check
     - 24,396 synthesized
     - 15,424 synthesized, 15,395 logic; 112,927 at all levels
   * - die area
     - at most 42,957 um2 (top level's goal)
     - 6,698.8 um2
     - 42,956.2 um2
   * - static IR drop, each level's share
     - at most 1.5%
     - 0.59% (VSS)
     - 0.86% (VDD)
   * - power at SS on the workload
     - reported
     - 25.3 mW
     - 153.1 mW with the four lanes
   * - lane throughput, verdict latency
     - at least 92.9%, at most 320 cycles
     - 94.70%, 302
     - 94.70%, 302
   * - coverage, lines and branches
     - at least 90%
     - -
     - 99.76%, 99.00%
   * - mutants caught, all and control
     - 85% and 70%
     - 96.7% and 95.0%
     - 93.3% (28 of 30) and 70% (14 of 20)

Every figure that passes through the SRAMs (timing, power and IR) rests on their typical-only
views and is an estimate.

Own checks
----------

Release 1.0's and release 1.1's own checks passed in MS4 (floorplan, scan shift, reset, SLVT,
views, equivalence and correlation on release 1.0; floorplan, scan shift, reset, SLVT, views,
abstract pins, equivalence in two proofs and the corner timing on release 1.1). The checks
across the derivative's levels are in ``x4_checks.rst`` (MS4 and X9): flat timing, budgets, scan
shift, reset, SLVT, IR across the levels, floorplans, equivalence and the hand-off views pass in
MS4, and the correlation check passes in X9 once the met WNS row left ``signoff/pending``.

Byte for byte
-------------

MS4's final DEFs and netlists of release 1.0, release 1.1 and the lane equal those of MS3, built
from 9c6fc2b before the global route's second repair was added, and its GDS files equal MS3's
record by record once the date records are left out (a comparison made for this record, not one
of the project's checks). The top level's DEF and netlist equal T10's, built at four threads.

Release runs, MS4R
------------------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS sova_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

   PASS  lock         3 of 3 items passed, 0 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS hurley_sova_x4: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both release runs judged ``lock`` against the specification's lock beside the clone and
``record`` against the rows that MS4's ``--record`` runs had written. Their figures equal MS4's.
The top level's run found the lane's release run under ``build/signoff`` and passed ``levels``
on it.

Hand-off views, V1
------------------

``make x4-views`` wrote 34 files into ``build/x4/views/``: the top level's GDS with the lanes
merged, its abstract, its Liberty at SS, TT and FF, the lane's abstract, GDS and models, both
levels' netlists and SPEF at each corner from MS4R's runs, and each level's constraints of both
modes, as the project writes them and as sign-off read them at each corner. No layout stage and
no view session ran again: MS4's ``make x4-checks`` had written the top level's views from the
same database. The check printed:

.. code-block:: text

   abstract_supplies: 125 straps on M8 and M9 as supply pins (13 added to VDD, 14 added to VSS), blockage open around them
   x4-views: 34 files in build/x4/views
   views: PASS (454 ports in the LEF and 3 models; 161 clock-to-output arcs faster at the fast corner; 454 LEF pins with the DEF's shapes; supply pins on M8 and M9)

``tests/x4_views_fails.sh`` shows the check failing on an abstract with ``vrd_valid`` one M4
track off, on one whose power pin lost its M9 shapes and on a typical model without
``vrd_valid`` (CI's step ``x4-views-ci`` on ecfdc4b). None of the view files is committed.

Repeat, MS5
-----------

MS5 repeats ``make signoff`` from a clean checkout of 13c5559, the release commit, in the same
way as MS4. Its layouts were built again, and release 1.0's sign-off run had passed 18 checks, the last
of them power at 1,974 s, when the kernel killed it for want of memory. A CI run of 0767f7d had
been started beside it and held about 15 GB in the timing sessions of its routed checks; that CI run was stopped
at once, unfinished, and is not counted. ``make signoff`` went on with the other runs, so MS5
cannot pass as a whole. Its final DEFs of release 1.0, release 1.1, the lane and the top level
equal MS4's byte for byte. After the killed run, the own checks of release 1.0 passed except
its correlation check, which could not run without the sign-off report and failed; release
1.1's sign-off passed (SIGNOFF PASS, 30 checks) with all its own checks, and the lane's passed
(SIGNOFF PASS, 27 checks) and so did the top level's (SIGNOFF PASS, 29 checks); the rows that
their ``--record`` wrote equal MS4's in ``runs/signoff.csv``. The checks across the levels were
still running when this record was written, and their results are not quoted.

What failed or went unchecked
-----------------------------

* MS4's ``make signoff`` exited with 2: the correlation check across the levels failed because
  the top level's WNS row stayed listed after the target was met. Nothing else failed.
* The capacitance correlation stays open at both levels (lane 72.1%, top level 60.3%, target
  90%), so the requirements' hand-over condition, both correlation targets met in one signed-off
  run, is unmet for release 2.0.
* The abstract of releases 1.0 and 1.1 blocks M9 over its own supply pins. The views check's
  supply-layer test, run by hand on MS4's release build, finds all 88 M9 supply shapes under the
  blockage. The releases stay byte for byte, so it stands; the integration notes say so.
* No run fed the IR analysis from the chip's bumps; the chip's bump pitch is not fixed.
* The SRAMs' views are typical only, so timing, power and IR are estimates.

