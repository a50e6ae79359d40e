Four-lane derivative: first full pass at both levels
====================================================

This pass took the four-lane derivative from its sources through both levels to GDS and views and
through the sign-off command at both levels, in the main build folder at eight threads. The lane
(``make lane-final lane-views``) is placed four times by the top level (``make x4-final``), which
reads the lane's abstract, its Liberty at SS, TT and FF and its GDS from ``build/x4/lane/views``.
The first routed top level missed on port paths and on one sign-off check. Each miss had a cause
in the structure, so we fixed it in the derivative's sources or the top level's clock script
before the whole runs, while the RTL was still open.

Misses and fixes
----------------

The first routed top level on the lane's final views (the top level's first placement record)
missed setup on port paths only. We traced each group of paths:

- ``rst_n`` reached the lanes' ``rst_n`` pins through the reset synchronizer's test bypass at
  -116 to -152 ps. In the functional mode ``test_mode`` is 0, but synthesis had built the bypass
  as a gate with a repeated reset term (OA222 with ``rst_n`` on two inputs), so the port's path
  stayed timed. The same gate later failed the sign-off command's ``crossings`` check (trial XT1):
  ``rst_n`` reached 399 registers and lane pins that are no synchronizer. The bypass is now an
  inverter and an AND-OR cell placed in the derivative's ``reset_sync`` and kept by synthesis, so
  that ``test_mode`` at 0 blocks the port. The lane also takes the reset into a register by its
  pin (``lane_rst_n``), so the reset reaches the lane's logic from a register of its own level.
- The lanes' scan ports missed in the functional mode, which times them with the port budget of
  330 ps: up to -43 ps from the west pins into lane 2 across 300 um of channel, and -71 ps out
  of the lanes, where the chains ended 80 um from the pins (456 ps from the lane's clock pin to
  ``scan_out``). Every lane chain now has a register at each end in the top level's RTL
  (``lane_scan_in_stage``, ``lane_scan_out_stage``), held in the west column and not swapped to
  scan flops, and the lane's chains open and close on the flops nearest its scan pins
  (``scan(ends_by_pins)``).
- ``aclk``'s tree got one delay buffer where clk's register tree had eight, because the delay
  loop stopped when a buffer appeared to gain nothing. Its registers sat 150 ps ahead of clk's, and
  the ``rst_n`` path into the AXI registers missed by 16 ps. The loop now adds root buffers until
  the two trees are within 12 ps.
- The lanes' clock pins led the top level's reference register by 252 ps in the routed layout
  (213 ps at the tree stage) against the lane's mean insertion delay of 191 ps, and port paths
  into the lanes lost the difference. A lead of 151 ps (154 ps at the tree stage, layout XR3)
  cleared them, but flat timing then found the lanes' port registers up to 52 ps late against the
  top's registers at the other end (own check, limit 44.6 ps). The lead is now 181 ps (200 ps at
  the tree stage in layout XR4, 182 ps in XR6), between the two.

- On XR4 the repair after the tree hung a NAND gate straight on ``vrd_ready``, next to the port's
  buffer, and the sign-off command's electrical check failed (``port_buffers``, trial XT2). Held
  from the port buffers on (XR5), the port nets kept their loads, but the long AXI nets from the
  west pins got no repeaters and 17 pins broke the slew limit (0.50 ns against 0.32, trial XT3).
  The nets from the data inputs to their first buffer are now held once placement's repair has
  buffered them (``place(hold_port_nets)``), and XR6 keeps ``vrd_ready``'s buffer alone on its
  port and passes the electrical check.

Every bench run passes after each source change, with the same figures (throughput 94.70%,
latency 302 cycles).

.. list-table:: Routed top level before and after, SS, after the ECO stage (ps)
   :header-rows: 1

   * - Paths
     - first routed
     - XR1
     - XR2
     - XR6
   * - top to top
     - +22.5
     - +73.9
     - +68.8
     - +60.2
   * - port to lane
     - -151.6
     - -35.6
     - +12.2
     - (none left)
   * - lane to top
     - +182.1
     - +428.9
     - +35.4
     - +101.1
   * - top to lane
     - +101.5
     - +77.0
     - +52.8
     - +77.5
   * - port to top
     - -35.3
     - -28.7
     - +8.2
     - +32.3
   * - scan port to lane
     - -26.4
     - -43.0
     - (to the scan stages)
     -
   * - lane to scan port
     - -71.0
     - -26.7
     - (from the scan stages)
     -
   * - clk, aclk WNS
     - -151.6, -16.2
     - -43.0, -2.6
     - +12.2, +8.2
     - +32.3, +124.7
   * - hold (FF)
     - +9.6
     - +12.2
     - +9.9
     - +11.6
   * - failing endpoints
     - 31
     - 60
     - 0
     - 0

The first routed top level is the top level's first placement record (floorplan C8, the lane's
first final views). XR1 adds the lane's reset register and the chain ends by its pins (lane L3),
XR2 the scan stages, the aclk delay loop and the lead of 151 ps, XR3 the bypass cells (clk
+40.0 ps, aclk +190.6 ps), XR4 the lead of 181 ps (clk +27.1 ps), XR5 the port nets held from
the port buffers on (clk +11.0 ps) and XR6 the port nets held after placement's repair.
With the bypass cells no port reaches a lane. The figures are the flow's reports by the levels
that a path joins (``8_eco_levels.txt``) and by clock (``8_eco_summary.txt``).

Placement
---------

Placed timing at SS with scan flops, clock gates, OCV and uncertainty in (``make lane-timing``,
``make x4-timing``):

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Setup WNS
     - ACS loop
     - Traceback step
   * - lane (L3)
     - 25,140
     - +46.4 ps
     - +77.5 ps (``path_metric[12]`` to ``path_metric[48]``)
     - +105.7 ps (bank 0 read data to ``u_decode.marginal[0]``)
   * - top level (XR6)
     - 21,371
     - clk +44.8 ps, aclk +206.5 ps
     - 
     - 

Both levels meet the clock at placement, the lane with more than 5% of the period (44.6 ps) to
spare and the top level with about that much.

Whole sign-off runs
-------------------

LW3, ``signoff run signoff/sova_lane.toml`` on the rebuilt lane (L3): SIGNOFF PASS, 28 checks.
XW1, ``signoff run signoff/hurley_sova_x4.toml`` on XR3: 28 checks passed, slack and clocks at
SS, TT and FF with the lane's three Liberty files among them, crossings, DRC on the merged GDS,
LVS, IR and the die-area goal. Two failed:

.. code-block:: text

   FAIL  levels       0 of 1 items passed, 0 s
           fail sova_lane: build/signoff/sova_lane/report.json says PASS, but changed since: build/x4/src/rtl/reset_sync.sv
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for hurley_sova_x4: run once with --record, and commit it

The lane's testbench runs the whole top level's RTL around the lane, so the bypass change made LW3
out of date. LW4 repeated the lane's run with ``--record`` (SIGNOFF PASS, 27 checks, the same
figures), and XW2 the top level's on XR3 (SIGNOFF PASS, 29 checks). The lead change and the held
port nets then gave XR6, and XW3 signed it off with ``--record``:

.. code-block:: text

   SIGNOFF PASS sova_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS hurley_sova_x4: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Trials XT2 (on XR4, stopped after ``electrical`` failed on ``vrd_ready``) and XT3 (on XR5, stopped
after ``electrical`` failed on slew) are the two partial runs between XW2 and XW3.

.. list-table:: Figures of the whole runs
   :header-rows: 1

   * - Figure
     - Lane (LW4)
     - Top level (XW3)
   * - setup, worst mode and corner
     - +14.0 ps (functional, SS)
     - +42.7 ps (functional, SS)
   * - hold
     - +8.9 ps (FF)
     - +11.6 ps (FF)
   * - synthesized cells
     - 24,464
     - 15,424 (113,199 at all levels)
   * - placed cells, utilization
     - 26,272, 74.9%
     - 22,686, 83.3% with the lanes
   * - power at SS on the workload
     - 25.4 mW
     - 153.3 mW, the lanes included
   * - static IR drop (share 1.5%)
     - 0.60%
     - 0.77%
   * - coverage, lines and branches
     - 100%, 100% (the lane's RTL)
     - 99.76%, 99.00%
   * - mutants, all and control
     - 96.7%, 95%
     - 90%, 70%
   * - clock skew, port skew
     - 31.8 ps, 24.2 ps
     - 26.0 ps, 14.0 ps
   * - router violations, DRC
     - 0, 0 judged
     - 0, 0 judged

Timing, power and IR rest on the SRAMs' typical-only views and are estimates.

What was not checked here
-------------------------

The own checks across the levels ran on LW4 and XW3 (record of the own checks, run X4): scan
shift, reset, SLVT, both floorplans and both equivalence proofs pass; flat timing fails on one
shift-mode agreement, the lane's budgets do not match the top level, the capacitance correlation
misses at both levels, and the IR sum across the levels could not run. Each stood in
``signoff/pending``; the IR sum passes since run X5 (below).

The whole pass ran stage by stage in the main build, not as one ``make signoff`` from a clean
checkout, and no whole sign-off of releases 1.0 and 1.1 ran beside it. CI's clean build of
920b67c rebuilt both releases' final netlists and routed DEFs byte for byte (equal to W6's and
W7's) and the derivative's lane and top level exactly as here. The lane's port budgets are still
the 400 ps set before the top level was placed. No hand-off views of the top level were built.

Repeat on CI's clean build (LW5, XW4)
-------------------------------------

CI's run on a clean clone of a6b14e9 (an empty HOME; 39 passed, 0 failed in 3,418 s, with the
runs below started beside it) built into the cache folder that the main checkout's build folder
also points to. On that build, with
sign-off command 1.6d, the lane's whole run LW5 and then the top level's whole run XW4 were made,
one after the other, and then ``make x4-checks`` (run X5, record of the own checks).

.. code-block:: text

   SIGNOFF PASS sova_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS hurley_sova_x4: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   note: each sova_lane counts with the 25.35 mW of its own run

.. list-table:: Whole sign-off runs on CI's build of a6b14e9
   :header-rows: 1

   * - Figure
     - Lane (LW5)
     - Top level (XW4)
   * - verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 30 checks, ``levels`` among them
   * - setup, ``clk`` (SS)
     - +14.0 ps
     - +42.7 ps
   * - hold (FF)
     - +8.9 ps
     - +11.6 ps
   * - cells synthesized
     - 24,464
     - 15,424
   * - power at SS, workload
     - 25.35 mW
     - 153.33 mW, each lane counted with LW5's 25.35 mW
   * - static IR drop, VDD and VSS
     - 0.51%, 0.60% (3.23 and 3.78 mV)
     - 0.72%, 0.77% (4.56 and 4.84 mV)
   * - coverage, lines and branches
     - 100%, 100%
     - 99.76%, 99.00%
   * - mutants, all and control
     - 96.7%, 95%
     - 90%, 70% (3 of 30 and 6 of 20 survive)

Every figure that both pairs give is equal to LW4's and XW3's, so the clean build rebuilt the
pass as recorded. Each run counts one check more than LW4 and XW3: ``record``, which the
``--record`` runs wrote and these two compared with ``runs/signoff.csv`` (16 and 17 figures,
all equal). No check failed in either. The power figure of the top level counts each lane at its own run's power; the top level's
drop analysis draws that power at each lane instance (its log's total, 153 mW), which the own IR
check across the levels had misread from the power table (0 W at a hardened block). Timing,
power and IR rest on the SRAMs' typical-only views and are estimates.

Whole ``make signoff`` from a clean checkout (MS1)
--------------------------------------------------

Run MS1 is ``make signoff THREADS=8`` on a clean clone of 6d18452 with an empty build folder,
beside the specification's lock: it builds both releases, the lane and the top level to GDS and
runs the sign-off command on all four configurations one after the other, with the own checks.

.. code-block:: text

   SIGNOFF PASS hurley_sova: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hurley_sova-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sova_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS hurley_sova_x4: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Release 1.0 gave setup +14.2 ps, hold +9.2 ps and 126.46 mW, release 1.1 setup +20.6 ps, hold
+10.2 ps and 126.79 mW, and the lane setup +14.0 ps, hold +8.9 ps and 25.35 mW, each run's
``record`` check passing against ``runs/signoff.csv``. Release 1.0's own checks passed (scan
shift through 64 chains, reset, SLVT 0.0%, views, equivalence, correlation with its row listed),
and so did release 1.1's (scan shift, reset, SLVT, views, abstract pins, both equivalence
proofs). The top level gave setup +42.7 ps, hold +11.6 ps and 153.33 mW, as XW4. The own checks across the levels (``make x4-checks``) then gave X5's
verdicts and figures: seven pass (IR across the levels at 1.01%), and flat timing (shift mode,
``scan_en`` into lane 3, -61.8 and -30.5 ps) and budgets fail as listed in ``signoff/pending``.
``make signoff`` therefore exits 1.

