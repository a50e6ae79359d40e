Four-lane derivative: first synthesis and outline
==================================================

The derivative's sources are release 1.1's with ``LANES = 4`` and the lane's scan ports
(``x4/1_lanes.patch``, written to ``build/x4/src`` by ``make x4-src``). We synthesized each level
once at 892.8 ps and SS, with registers kept one for one as in release 1.0: the lane alone
(``make lane-synth``, run LS1) and the top level with ``sova_lane`` as a black box
(``make x4-synth``, run XS1), both from commit ed89016.

.. list-table:: Cells at the first synthesis against the plan
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Cell area (um2, without scan)
     - Plan
   * - lane (each)
     - 24,151
     - 3,634
     - 2,974.4
     - about 24,000 cells, 3,400 registers
   * - top level, own
     - 15,324
     - 4,457
     - 2,003.1
     - about 22,000 cells, 4,200 registers
   * - all levels
     - 111,928
     - 18,993
     - 13,900.7
     - about 118,000 cells, 17,800 registers

The lane comes out as planned. The top level is about 6,700 cells under its estimate, which was
the flat four-lane synthesis (run S1 in the record of the first synthesis, 118,101 cells) less
four lanes. Both levels meet the clock by the synthesis estimate (lane +1 ps, top level +4 ps).
The latest lane path runs in the branch metrics (``u_metrics.scale_set`` to ``u_metrics.scaled``),
and the latest top-level path in the grader's edge join.

Outline
-------

``make x4-outline`` (``flow/hurley_sova_x4/outline.tcl``) links both netlists, counts every flop
as its scan twin and derives the outline as release 1.0 did, at 62% utilization and 6:1:

.. code-block:: text

   outline: lanes 96588 cells, 13231.9 um2 with scan (3308.0 um2 each)
   outline: top level 15311 cells, 2479.3 um2 with scan
   outline: 25 SRAMs, 9369.9 um2
   outline: core 40453.5 um2 at 62%, 304 rows by 9127 sites, 492.858 x 82.080 um
   outline: die 497.178 x 86.400 um, 42956.18 um2

The synthesis reports count the SRAMs and the four lane instances as cells, and the outline's
counts leave them out (24,147 standard cells a lane, 15,311 in the top level). The die area goes into the top level's configuration as the goal
``die_area_um2`` at most 42,957, and into the locked limits after the first full pass.

Testbench and mutants on the derivative's RTL
---------------------------------------------

Release 1.1's testbench runs unchanged on the derivative and reads the lane count (4) from INFO.
``make x4-bench``: all 16 runs pass, ``lane_throughput_pct`` 94.70 (at least 92.9) with every
lane giving verdicts, ``verdict_latency_cycles`` 302 (at most 320).

``signoff run signoff/hurley_sova_x4.toml --only lock,design,bench,coverage,mutants`` (run XF1):
lock 3 of 3, bench 16 of 16, coverage 99.76% of lines and 99.01% of branches, mutants 27 of 30
caught (2 more proved equivalent) and 14 of 20 in control logic. The survivors are in the lanes'
branch metrics, schedule and coefficient sets and in the grader, as in release 1.0's draw. The
testbench is locked, so they get no new test in this derivative; they stand as a listed weakness.
``signoff run signoff/sova_lane.toml --only lock,design,bench`` (run LF1, the lane tested where it
stands as ``dut.g_lane[0].u_lane``): lock, design and 15 bench items pass.
