Lane floorplan and first placement
==================================

The lane ``sova_lane`` of the four-lane derivative is hardened once and placed four times along
the strip, so its outline comes from the strip and not from its own area. The core is 1,700 sites
by 267 rows (91.800 x 72.090 um), the rows under the top level's channel. Around it we keep margins
of whole sites and rows, so that the die stays on the top level's site and row grid:

.. list-table::
   :header-rows: 1

   * - Edge
     - Margin (um)
     - Reason
   * - west, east
     - 0.216 (4 sites)
     - only other lanes abut there, and the gap keeps the wires of two lanes apart
   * - north
     - 0.270 (1 row)
     - the pins (84 nm long on M5) stay clear of the core's straps and top rail
   * - south
     - 0.270 (1 row)
     - the lowest rail and the ends of the M7 straps stay inside the die

The die is 92.232 x 72.630 um (1,708 sites by 269 rows). With 3,308 um2 of cells (scan flip-flops
counted) and 1,445 um2 of banks, the floorplan fills 71.8% of the core, against 63.6% for a lane's
region in release 1.0.

The four banks form a 2 x 2 group at the west end of the south edge, with release 1.0's 12 um
channel between the columns and its 2.16 um stacking step. The west column is mirrored, so that
the pins of both columns face the channel, where the traceback and decode pointers sit. The lower
banks stand 18 nm above the core's edge, on the first multiple of the M4 pitch, because only there
do their M4 pins lie on the tracks. All 135 signal pins are packed at the east end of the north
edge (78.5 to 91.4 um), west to east: scan outputs and inputs, scan enable, reset, the decision and
segment outputs, the clock, the credit and the feed inputs. Lanes 2 and 3 are mirrored, so their
pins also face the hub. Every pin lies on an M5 track (0.012 um plus a multiple of 0.048 um), and
the die's width is 0.024 um past a multiple of the track pitch, so a mirrored lane's pins fall on
the tracks as well, provided that the top level puts the lane's origin on a multiple of 0.432 um
(the common pitch of sites and M5 tracks).

The first placement (run L1, the flow of 8ba69d2) put the logic where
the data flow wants it, without fences:

.. list-table::
   :header-rows: 1

   * - Registers
     - x (um, 10th to 90th percentile)
     - y (um)
   * - ACS path metrics (``path_metric``)
     - 15.7 to 35.2
     - 50.2 to 61.3
   * - traceback and decode pointers (``u_trace``, ``u_decode``)
     - 19.2 to 25.4
     - 8.9 to 37.3
   * - FIFO (``u_fifo``)
     - 62.1 to 72.8
     - 63.2 to 69.4
   * - branch metrics (``u_metrics``)
     - 19.2 to 86.8
     - 9.4 to 65.3

The ACS array sits above the banks, the pointers in the channel between the columns, and the FIFO
under the feed pins. The branch metrics and coefficient sets fill the east half.

Placed timing
-------------

Placed timing at SS, with scan flip-flops, clock gates, 5% OCV and 27 ps of uncertainty, on ideal
clocks (``reports/placed_summary.txt``):

.. code-block:: text

   clk   setup WNS    36.2 ps  TNS       0.0 ps  failing     0  hold WNS   17.6 ps
   cells 24819, cell area 3380 um2, LVT 44.5%, RVT 55.5%, SLVT 0.0%
   acs        setup WNS    92.3 ps  from path_metric[72]$_DFFE_PP_/QN to path_metric[90]$_DFFE_PP_/D
   traceback  setup WNS   145.3 ps  from u_banks.g_bank[1].u_sram.u_macro/rd_out[0] to u_decode.next_trackers[4]$_DFFE_PP_/D

The worst placed path (+36.2 ps, 4% of the period) is in the branch metrics, from a whitened
sample to a square (``u_metrics.whitened[66]`` to ``u_metrics.square[134]``), nine adder stages
deep. The placement stays within the 5% aimed at for this stage.

The banks sit closer to the pointers than in release 1.0, and both one-cycle steps were timed
again. The ACS recursion runs from ``path_metric[72]`` through the adders of the compare to
``path_metric[90]`` in 717.9 ps, leaving 92.3 ps. The traceback step is the decode pointer's,
from bank 1's read data to its tracker state:

.. code-block:: text

        2    4.9    9.0  239.8  239.8 v u_banks.g_bank[1].u_sram.u_macro/rd_out[0] (fakeram7_128x64)
        1    0.5   17.8   47.9  287.7 v _29944_/Y (AO32x1_ASAP7_75t_R)
        4    3.6  152.4   72.0  359.7 ^ _29945_/Y (AOI221xp5_ASAP7_75t_L)
       13    8.1  105.2   76.4  436.2 v _29946_/Y (INVx1_ASAP7_75t_L)
       ...
        1    0.6   20.7   44.7  678.3 ^ _46349_/Y (AO22x1_ASAP7_75t_R)
                         678.3   data arrival time
                         145.3   slack (MET)

Of its 678 ps, 240 ps are the bank's clock to output (its typical-only view, so an estimate) and
the decision select after it is three gates deep before the tracker update.

Through the layout
------------------

The same database went on through the clock tree, global and detailed routing and the ECO stage
(run L2, ``make lane-final``). Hold is at FF on propagated clocks from the tree on, and the route
and ECO stages read the extracted wires.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Utilization
     - Overflow
     - Router DRC
   * - placement
     - +36.2
     - 0
     - +17.6 (ideal)
     - 73%
     - 0
     -
   * - clock tree (695 hold buffers)
     - +21.9
     - 0
     - +10.0
     - 75%
     -
     -
   * - global route (rescaled estimate)
     - -7.4
     - -7.4
     - +9.5
     - 75%
     - 0
     -
   * - detailed route
     - -3.1
     - -3.1
     - +9.6
     - 75%
     -
     - 0
   * - ECO (one cell resized)
     - +8.6
     - 0
     - +9.6
     - 75%
     -
     - 0

The one miss after global routing is a feed input, ``feed_data[18]`` into the coefficient
register ``g0[10]``. The port budget leaves it 400 ps, and the input hold margin had put delay
cells on it. The ECO stage resized one cell and closed it. The banks are clocked 44 to 51 ps ahead
of their nearest registers (50 ps aimed at). The global route's tightest spot (96% of what
detailed routing can fill) lies in the bank channel at (20.5, 14.8) um.

Checks and what was not checked
-------------------------------

The early sign-off run on the placed DEF failed its ``sdc`` check on the shift constraints, whose
``feed_*`` also matched the output ``feed_credit``. The input list now names the feed inputs, and
the later runs pass ``sdc``. On the routed lane, sign-off's layout checks (placement, macros,
grid, routing) and timing checks (sdc, constrained, exceptions, corners, parasitics, slack,
clocks, electrical) pass, with a setup slack of +4.0 ps at SS and a hold slack of +9.6 ps at FF.
Sign-off reads 4.6 ps less setup slack than the ECO stage.

Two whole sign-off runs followed on L2. The first (LW1) failed ``bench``, ``coverage``,
``mutants``, ``gatesim``, ``power`` and ``ir``, all for one cause: the bench that tests the lane in
place builds the whole top level, and the lane's configuration named no model for the top's
coefficient-table SRAM (``Cannot find file containing module: 'fakeram_256x64'``). With that
macro listed, the second run (LW2) gave SIGNOFF PASS with 27 checks passed, and wrote the lane's
row of figures to ``signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Figure
     - LW2
     - Limit
   * - setup slack, SS (ps)
     - +4.0
     - 0
   * - hold slack, FF (ps)
     - +9.6
     - 0
   * - IR drop, worst rail
     - 0.67% (4.25 mV)
     - 1.5%
   * - power at SS (mW)
     - 25.6
     -
   * - mutants caught
     - 96.7% (control 95.0%)
     - 85% (70%)
   * - bench lane throughput
     - 94.7%
     -
   * - verdict latency (cycles)
     - 302
     - 320

The drop is fed over the M7 supply pins along their whole length, as sign-off feeds a block's
pins. The top level's own drop down to those pins comes on top of it.

We also tried the abstract in a scratch top level in OpenROAD (not kept in the project): two
lanes on a 200.88 x 90.72 um die, one as placed (origin at 2.592 um) and one mirrored (at
103.68 um), with an M8 and M9 mesh joined to the lanes' M7 supply pins by V7 arrays at a 78 nm
cut pitch. pdngen dropped 816 V7 arrays onto the straps of both lanes, check_power_grid found VDD
and VSS each in one piece, and 131 nets from the die's pins to both lanes' clock, feed and
decision pins routed with no router violation. The kit's DRC deck was not run on that scratch
layout.

Not checked here: the project's own floorplan check (``checks/floorplan_check.tcl`` knows only
release 1.0's strip) and the scan shift simulation through the lane's 12 chains. The figures that touch the banks rest on their
typical-only view.

Pictures: ``lane_placed.png`` (L1) and ``lane_routed.png`` (L2). The pink bars are the M7 supply
pins, which the pictures keep because they are pins of the block.
