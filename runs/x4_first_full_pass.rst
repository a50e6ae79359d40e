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
- The lanes' clock pins led the top level's registers by 252 ps in the routed layout against the
  lane's 191 ps insertion delay, because the tree stage's estimate put the lead 40 ps short. The
  lead is now set 40 ps lower (151 ps), and every port path into a lane gained.

Every bench run passes after each source change, with the same figures (throughput 94.70%,
latency 302 cycles).

.. list-table:: Routed top level before and after, SS, after the ECO stage (ps)
   :header-rows: 1

   * - Paths
     - first routed
     - XR1
     - XR2
     - XR3
   * - top to top
     - +22.5
     - +73.9
     - +68.8
     - met
   * - port to lane
     - -151.6
     - -35.6
     - +12.2
     - met
   * - lane to top
     - +182.1
     - +428.9
     - +35.4
     - met
   * - top to lane
     - +101.5
     - +77.0
     - +52.8
     - met
   * - port to top
     - -35.3
     - -28.7
     - +8.2
     - met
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
     - +40.0, +190.6
   * - failing endpoints
     - 31
     - 60
     - 0
     - 0

The first routed top level is the top level's first placement record (floorplan C8, the lane's
first final views). XR1 adds the lane's reset register and the chain ends by its pins (lane L3),
XR2 the scan stages, the aclk delay loop and the lower lead, and XR3 the bypass cells. XR3's
figures are the flow's summary by clock (``8_eco_summary.txt``).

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
   * - top level (XR3)
     - 21,572
     - clk +58.7 ps, aclk +207.5 ps
     - 
     - 

Both levels are inside the aim of 5% of the period (44.6 ps) at placement.

Whole sign-off runs
-------------------

LW3, ``signoff run signoff/sova_lane.toml`` on the rebuilt lane (L3): SIGNOFF PASS, 28 checks.

.. code-block:: text

   SIGNOFF PASS sova_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

XW1, ``signoff run signoff/hurley_sova_x4.toml`` on XR3: 28 checks pass, slack and clocks at SS,
TT and FF with the lane's three Liberty files among them, crossings, DRC on the merged GDS, LVS,
IR and the die-area goal. Two fail:

.. code-block:: text

   FAIL  levels       0 of 1 items passed, 0 s
           fail sova_lane: build/signoff/sova_lane/report.json says PASS, but changed since: build/x4/src/rtl/reset_sync.sv
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for hurley_sova_x4: run once with --record, and commit it

The lane's bench runs the whole top level's RTL around the lane, so the bypass change made LW3 out
of date. LW4 and XW2 repeat both runs with ``--record`` on the same build.

.. list-table:: Figures of the whole runs
   :header-rows: 1

   * - Figure
     - Lane (LW3)
     - Top level (XW1)
   * - setup, worst mode and corner
     - +14.0 ps (functional, SS)
     - +49.1 ps (functional, SS)
   * - hold
     - +8.9 ps (FF)
     - +10.1 ps (FF)
   * - synthesized cells
     - 24,464
     - 15,424 (113,199 at all levels)
   * - placed cells, utilization
     - 26,272, 74.9%
     - 21,051, 82.8% with the lanes
   * - power at SS on the workload
     - 25.4 mW
     - 153.1 mW, the lanes included
   * - static IR drop (share 1.5%)
     - 0.60%
     - 0.85%
   * - coverage, lines and branches
     - 100%, 100% (the lane's RTL)
     - 99.76%, 99.00%
   * - mutants, all and control
     - 96.7%, 95%
     - 90%, 70%
   * - router violations, DRC
     - 0, 0 judged
     - 0, 0 judged

Timing, power and IR rest on the SRAMs' typical-only views and are estimates.

What was not checked here
-------------------------

The own checks across the levels ran after the whole runs (record of the own checks, run X3).
The capacitance correlation at both levels and the IR sum across the levels are reported there.
