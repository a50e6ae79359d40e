Own checks across the levels of the four-lane derivative
========================================================

The four-lane derivative is signed off in two levels: the lane ``sova_lane``, hardened once, and
the top level ``hurley_sova_x4``, which places it four times as ``g_lane[0..3].u_lane``. The
sign-off command judges each level on its own and leaves out flat timing, the lane's Liberty model
against its layout and whether the levels' budgets match. The checks below cover that ground and
the derivative's other own targets. ``make x4-checks`` runs them all, and each has a target of
its own.

Each check reads a level's netlist, parasitics and report from its sign-off run
(``build/signoff/sova_lane`` and ``build/signoff/hurley_sova_x4``). While a level has no run, the
flow's ``final.v`` and ``8_eco.spef`` stand in, and whatever needs the run's report fails.
``X4_LANE_DIR``, ``X4_TOP_DIR``, ``LANE_SIGNOFF_DIR`` and ``X4_SIGNOFF_DIR`` point the checks at
another build.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - What it holds
   * - ``x4-flat-timing``
     - ``checks/flat_timing.tcl``
     - both levels linked, each mode at SS and FF: setup and hold overall, across the levels and
       inside each level; each level's sign-off slack within 5 ps; clock arrival at each lane's
       port registers within 5% of the period (at least 30 ps) of the top's registers at the
       other end
   * - ``x4-budgets``
     - ``checks/budgets.py``, ``checks/budgets.tcl``
     - the time the top level takes outside each lane pin, with the lane's Liberty model, within
       the lane's budgets (its SDC and its configuration, which must agree)
   * - ``x4-check-scan-shift``
     - ``checks/scan_shift.py``
     - all 64 chains shift through the linked netlists
   * - ``x4-check-reset-x``
     - ``checks/reset_x_tb.sv``
     - no unknown control output after reset, on the derivative's RTL (``LANES = 4``)
   * - ``x4-check-slvt``
     - ``checks/slvt_share.py``
     - SLVT share of every cell of both levels, the lane counted four times, at most 32%
   * - ``x4-check-ir``
     - ``checks/ir_levels.py``
     - the top's drop at each lane's supply pins plus the lane's own drop, at most 3% per rail
   * - ``x4-check-floorplan``
     - ``checks/levels_floorplan.tcl``
     - each level's utilization, macros, pins, chains, layers and outputs; at the top also the
       lanes' order and mirroring, the channel and that no signal wire crosses a lane
   * - ``x4-check-equivalence``
     - ``tools/checks.mk``
     - each level's netlist equal to its RTL, the lane a black box at the top
   * - ``x4-correlate``
     - ``flow/correlate.py --level``
     - both correlation targets at each level against its own sign-off run

Flat timing counts the top's port budgets from the mean clock arrival over the registers of both
levels, as a flat block does, while the top level's sign-off counts from its own registers only.
The session measures the difference of the two means (-11.8 ps at FF and -17.7 ps at SS in run X2
below) and shifts a top-level port path by it before it compares the path with the top's
sign-off.

The tolerance of 5 ps for the agreement with each level's sign-off is set by what differs between
them. Both read the same netlists and extractions, and the common clock path is credited back, so
an inner path changes only with the slew at the lane's clock and port pins and with the register
that the port budgets count from. Where a level's worst path starts or ends at a port of the lane,
sign-off times it against the port budget, which flat timing replaces by the top level, so the
flat inner paths can only be held to at least that slack less 5 ps.

A miss of the correlation targets at a level is listed in ``signoff/pending`` as
``LEVEL.correlation_capacitance`` or ``LEVEL.correlation_wns``, for example
``sova_lane.correlation_capacitance``. The name of the level and a dot keep the key free of a
colon, since the sign-off command reads a key with a colon as one of its own checks.

Each check has a test under ``tests/`` (``x4_*_fails.sh``) that damages its input and expects it
to fail.

Runs on the first routed layouts
--------------------------------

Run X1 read the lane's first routed layout (the lane's branch at 1263cf1) with its timing-only
sign-off run, and the top level's first routed layout (the top level's branch at 50a5ff7). Run X2
read the same lane with its whole sign-off run (SIGNOFF PASS) and the top level routed again
without design repair at global route (951820c). Neither run had a sign-off run of the top level
on the same layout, so the top's flow netlist and extraction stood in. A partial sign-off run of
the top level (slack only) was at hand, but its netlist differs from that layout in about 3,000
cells and its chains from the layout's chain report, so its figures were not compared.

.. list-table:: Run X2
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - flat timing, func SS
     - fail
     - setup -182.3 ps (``rst_n`` to lane 3's ``u_schedule.slot_count[3]``); hold +27.0 ps;
       lane 0's port registers up to 47.5 ps from the top's mean, limit 44.6 ps
   * - flat timing, func FF
     - fail (top agreement only)
     - setup +133.0 ps, hold +7.4 ps, port skew 40.3 ps of 44.6
   * - flat timing, shift SS and FF
     - fail (top agreement only)
     - setup +2,269.4 and +3,588.0 ps, hold +27.0 and +7.4 ps
   * - agreement with the lane's sign-off
     - pass
     - hold 27.0 against 27.0 ps (SS) and 9.6 against 9.6 ps (FF); setup bounded, since the
       lane's worst setup path starts at a port (``feed_data[18]``)
   * - agreement with the top's sign-off
     - not judged
     - no sign-off run of the top level on this layout
   * - budgets, SS
     - fail
     - over the 400 ps budgets: ``scan_in`` on 48 pins (up to 665.5 ps), ``scan_out`` on 48
       (up to 665.0 ps), ``rst_n`` on 4 (up to 606.1 ps) and ``feed_data`` on 2
   * - budgets, FF
     - fail
     - ``scan_in`` 46, ``scan_out`` 35 and ``rst_n`` 4 pins over; lane 0's ``seg_track[1]`` and
       ``dec_pos_t[5]`` leave up to -14.2 ps of the 0 ps hold budget
   * - scan shift
     - pass
     - 64 chains of 272 to 318 flops
   * - reset
     - pass
     - 2,500 cycles, no unknown control output
   * - SLVT share
     - pass
     - 0% of 126,327 cells (21,035 in the top level, 26,323 in each lane)
   * - IR drop
     - not run
     - no sign-off run of the top level on this layout
   * - floorplan, lane
     - pass
     - utilization 75.2% (target 72%), 12 chains of 302 to 303, supply pins on M7
   * - floorplan, top
     - pass
     - 35 rows over each lane (27 of them top-level rows), west pins over 84.9 of 86.4 um, no wire
       over a lane
   * - equivalence
     - pass
     - lane in 15 s, top in 4 s
   * - correlation, lane
     - fail
     - capacitance 70.3% of 1,227 nets within 10% (target 90%); WNS 11.4 ps apart (met)
   * - correlation, top
     - not run
     - no sign-off run of the top level on this layout

Run X1 gave the same verdicts but for these figures: flat setup -191.1 ps at SS, a top-level path
from ``scan_in[6]`` at -62.1 ps, lane 0's port registers 52.9 ps from the top's mean, and 132,056
cells. The top level's own ``ir`` run on X1's layout drew 0.0 W at each lane, so the drop that it
gives at the lanes' pins (none) measures nothing, and the IR check stops on it.

The lane's budgets for ``scan_in``, ``scan_out`` and ``rst_n`` (400 ps in the functional mode)
are short of what the top level takes: a scan input reaches the lane's pin from the west edge
through the channel after the port's own 330 ps, and the synchronized reset reaches the lanes
through a buffer tree along the strip. The flat path from the ``rst_n`` port passes the reset
bypass and the same tree. Lane 0, nearest the west edge, sees its port registers clocked furthest
from the top's feed stages at SS. These are readings on layouts that were still being worked on,
so no row was added to ``signoff/pending``.

Run X4 on the first full pass
-----------------------------

Run X4 is ``make x4-checks`` on the first full pass (record of the first full pass): the lane's
signed-off run LW4 and the top level's XW3, with their netlists and extractions. Five checks
pass and four fail; the misses stand in ``signoff/pending``.

.. list-table:: Run X4
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - flat timing
     - fail
     - functional mode at SS and FF passes: setup +22.6 ps inside the lanes, cross-level setup
       +65.0 ps and hold +103.2 ps, port-register skew across the levels 44.0 ps at most (limit
       44.6 ps, lane 0); shift mode at SS and FF meets, but the path from ``scan_en`` to lane 3's
       ``scan_en`` pin is 61.8 ps (SS) and 30.5 ps (FF) worse flat than signed off
   * - budgets
     - fail
     - 72 lane pins outside the 400 ps budgets: lane 2's ``scan_in`` up to 526.8 ps, lane 3's
       ``busy`` and ``feed_credit`` 451.0 and 469.1 ps, the decision outputs' hold side down to
       -13.6 ps
   * - scan shift
     - pass
     - 64 chains of 272 to 318 flops, the lanes' chains with the top level's register at each end
   * - reset
     - pass
     - no unknown control output after either reset
   * - SLVT
     - pass
     - 0.0% of 127,774 cells, each lane counted four times
   * - IR across the levels
     - cannot run
     - the check read 0.0 W at the lanes from the power table (see run X5)
   * - floorplan and scan
     - pass
     - both levels, every item
   * - equivalence
     - pass
     - lane 6 s, top level 2 s
   * - correlation
     - fail, listed
     - capacitance 67.2% (lane) and 58.4% (top level) of the nets over 20 um within 10%; WNS
       within 0.7 ps (lane) and 19.5 ps (top level, clk)

With the rows in ``signoff/pending`` the correlation check passes at both levels. Run X3, the flat
timing alone on the layout before (XR3, with the runs LW4 and XW2), had found the port-register
skew of lanes 0 and 1 at 52 ps, and the lanes' clock lead was set to 181 ps after it.

Run X5 on CI's clean build
--------------------------

Run X5 is ``make x4-checks`` on CI's build of a6b14e9 and its whole sign-off runs LW5 and XW4
(record of the first full pass). Every figure of X4 came out the same, but for the IR check
across the levels, which now runs and passes: six checks pass, flat timing and budgets fail as
listed in ``signoff/pending``, and the correlation check passes with its rows listed.

Run X4's IR check had taken the lanes' power from the top level's power table
(``power/instances.tsv``), which gives a hardened block only what its Liberty model states, 0 W.
The top level's drop analysis draws each lane's own run's power at the lane's instance (25.35 mW,
and 153 mW in all in its log), so the drop that it gives at the lanes' pins includes the lanes'
current. The check now reads the power list of the analysis's script for each rail, and stops
unless the list adds up to the total that the analysis's log reports (within 1%) and names every
lane with power above zero. ``tests/x4_ir_levels_fails.sh`` sinks lane 2's supply pins by 3% of
the supply (fail, 3.64%), takes lane 1's ground pins out (stop) and takes lane 3's power out of
the list (stop); its first case had sunk 2%, which stays under the limit once the check runs.

.. code-block:: text

   lane  rail  top at pins (mV)  lane (mV)  sum (mV)  sum (%)  left of the block's 3% (%)
      0  VDD               0.80       3.23      4.03     0.64                        2.36
      0  VSS               2.59       3.78      6.37     1.01                        1.99
      1  VDD               0.86       3.23      4.09     0.65                        2.35
      1  VSS               2.57       3.78      6.35     1.01                        1.99
      2  VDD               0.77       3.23      4.00     0.64                        2.36
      2  VSS               2.60       3.78      6.38     1.01                        1.99
      3  VDD               0.91       3.23      4.14     0.66                        2.34
      3  VSS               2.60       3.78      6.38     1.01                        1.99
   ir levels: PASS (at most 1.01% of 3% at a lane's cells)

The top level drops more on VSS than on VDD at the lanes' pins (2.6 against 0.8 to 0.9 mV), and
the lane's own drop is 3.78 mV on VSS against 3.23 on VDD, so VSS sets the sum at every lane. The
worst drop in the block is therefore 1.01% (6.38 mV) at a lane's cells, against the top level's
own 0.77% at its hub cells. Review row D3 passes on this run. Both drops rest on the SRAMs'
typical-only views, and are estimates.


Run X8 on the closure
---------------------

Run X8 is ``make x4-checks`` on the main build after the closure, with the whole runs LW8 and XW8.
Its layouts and the sign-off runs' inputs are byte for byte those of MS2, the ``make signoff``
from a clean checkout of 4fb3939, whose own ``make x4-checks`` gave the same figures and verdicts.
Eight checks pass. The correlation check first failed on the top
level's WNS target, which no row listed (clk 35.1 ps apart); with that row added to
``signoff/pending`` it passes, with the capacitance rows of both levels listed.

.. list-table:: Run X8
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - flat timing
     - pass
     - both modes at SS and FF meet and agree with both levels' sign-off, the worst by 4.1 ps
       (shift, SS, the scan enable into lane 3); port-register skew 12.7 ps (SS) and 10.3 ps (FF)
       of 44.6 ps
   * - budgets
     - pass
     - every lane pin within its group's budget at SS and FF (record "Lane port budgets by pin
       group")
   * - scan shift
     - pass
     - 64 chains of 272 to 318 flops
   * - reset
     - pass
     - no unknown control output after either reset
   * - SLVT
     - pass
     - 0.0% of 126,950 cells, each lane counted four times
   * - IR across the levels
     - pass
     - at most 1.00% of 3% (VSS: 2.6 mV at the lane's pins plus 3.72 mV inside), 2.00% left to
       the chip
   * - floorplan and scan
     - pass
     - both levels, every item
   * - equivalence
     - pass
     - both levels
   * - correlation
     - pass, rows listed
     - capacitance 72.1% (lane) and 60.6% (top level); WNS 15.1 ps (lane), 8.5 ps (aclk) and
       35.1 ps (clk, listed) apart


Run MS4 and X9
--------------

Run MS4 is ``make signoff`` from a clean checkout of d8f599d, whose top level (XR13) repairs setup
a second time at its global route (record "Capacitance correlation of the four-lane derivative",
section "The top level's WNS at global route"). Its own ``make x4-checks`` ran ten checks, the
hand-off views' check now among them, on the netlists, parasitics and reports of its sign-off
runs of the lane and the top level. Nine passed. The correlation check met both WNS targets and
failed because the top level's WNS row was still listed:

.. code-block:: text

   FAIL: hurley_sova_x4.correlation_wns is met, so its row must leave signoff/pending
   correlate: FAIL
   x4 checks: 9 passed, 1 failed

13c5559 takes the row off the list, and ``make x4-correlate`` on MS4's build at that commit (X9)
passes with the capacitance rows of both levels listed.

.. list-table:: Runs MS4 and X9
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - flat timing
     - pass
     - both modes at SS and FF meet and agree with both levels' sign-off, the worst by 1.3 ps
       (the top level at FF, in both modes); port-register skew 14.3 ps (SS) and 9.4 ps (FF) of
       44.6 ps
   * - budgets
     - pass
     - every lane pin within its group's budget at SS and FF; at SS the scan inputs take 460.9 of
       590 ps (lane 2), the scan outputs 508.1 of 660 (lane 2), the credits 319.4 of 490 (lane 3),
       the feed data 308.1 of 430 (lane 0), and the decision outputs' hold side -26.4 of -50
       (lane 2)
   * - scan shift
     - pass
     - 64 chains of 272 to 318 flops, 700 shift cycles
   * - reset
     - pass
     - no unknown control output after either reset
   * - SLVT
     - pass
     - 0.0% of 126,956 cells, each lane counted four times
   * - IR across the levels
     - pass
     - at most 1.00% of 3% (VSS: 2.6 mV at the lane's pins plus 3.72 mV inside), 2.00% left to
       the chip; the top level 0.86% (VDD) and the lane 0.59% (VSS) of their 1.5%
   * - floorplan and scan
     - pass
     - both levels, every item
   * - equivalence
     - pass
     - both levels
   * - correlation
     - fail in MS4 (met row listed), pass in X9, rows listed
     - capacitance 72.1% (lane) and 60.3% (top level); WNS 15.1 ps (lane), 2.3 ps (aclk) and
       10.9 ps (clk) apart
   * - hand-off views
     - pass
     - 454 ports in the abstract and the models at SS, TT and FF; the abstract's pins have the
       DEF's shapes; supply pins on M8 and M9; 161 clock-to-output arcs faster at FF than at SS

The scan inputs' and outputs' figures are lower than X8's (550.6 and 515.6 ps). XR13 differs from
XR12 only from the second repair at the global route on, which resized 1,707 cells; which of
them lie on the scan paths was not traced. The timing and IR
figures rest on the SRAMs' typical-only views and are estimates.
