First placement of the four-lane top level
==========================================

The top level of the four-lane derivative places the hardened lane four times, lanes 0 and 1 in
R0 west of the hub and lanes 2 and 3 mirrored (MY) east of it, so that every lane's pins face the
hub. This run placed it from the first synthesis (15,324 cells, 4,457 registers, the lanes as
black boxes) with the lane's final abstract, Liberty and GDS, and took it on through the clock
tree, routing and the ECO stage to a GDS with the lanes' layout merged (``make x4-final``). The
pictures are ``runs/x4_placed.png`` and ``runs/x4_routed.png``, in which the green bands over
the lanes are their M7 supply pins.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Part
     - Place (um)
     - Size (um)
   * - die
     - 0 to 497.178
     - 497.178 x 86.400 (42,956 um2)
   * - core
     - 2.160 to 495.018
     - 492.858 x 82.080 (304 rows by 9,127 sites)
   * - west column
     - 2.160 to 8.208
     - 6.048 wide
   * - lane 0, lane 1 (R0)
     - x 8.208 and 100.656, y 2.160
     - 92.232 x 72.630 each
   * - hub
     - 192.888 to 310.176
     - 117.288 wide
   * - lane 2, lane 3 (MY)
     - x 310.176 and 402.624, y 2.160
     - 92.232 x 72.630 each
   * - channel
     - y 74.790 to 84.240
     - 35 rows over the whole strip

The hub keeps release 1.0's arrangement. The reference banks stand in two 2 x 2 groups on the
south edge (x 195.3 and 262.3), and the coefficient table stands upright between them (x 243.2,
42 um tall). The dispatcher lies by the sample pins on the north edge, where its pins draw it.
The banks and the table take most of the hub's south edge, so the grader sits in the hub's upper
half (median height 77 um), between the lanes' result stages and the reference banks, and the
verdict queue lower down, over the east reference group (median 45 um). Their paths to the
verdict pins meet. A trial that held the verdict queue's 459 registers in the east reference
group's channel, right by the verdict pins, took the paths between registers to -98 ps at
placement and the port paths to -102 ps at global route (103 failing endpoints), so the queue
stays where the placer puts it. The AXI slave and register file (635 registers, found as those clocked
from ``aclk``) are held above the table, in a region from (223.2, 46.2) to (279.9, 74.8), so that the staging
buffer's 512 bits reach the table without crossing the channel. The AXI reset's first two stages
are held in the west column, by ``aresetn``.

The outer lanes' feed and result stages get no region. Timing-driven placement puts them in the
channel between each lane's pins and the hub (lane 0's first result stage at a median x of
130 um, lane 3's far feed stage at 370 um), and fences for them only crowded the routes at their
edges (channel record). Soft blockages keep logic off the channel over lanes 0 and 3 beyond their
pin fields. Pins are placed as in release 1.0: ``smp_*``, ``clk`` and ``rst_n`` north over the hub,
``ref_*`` and ``vrd_*`` south over the hub. The 239 AXI, scan and test pins fill the whole west
edge in three bands at 7 tracks apiece: the lanes' scan ports next to the channel (51.6 to
86.4 um), the AXI ports below them (13.1 to 51.6 um), and the top's own scan ports, clocks,
resets and test controls at the bottom.

Utilization after placement, without taps:

.. list-table::
   :header-rows: 1

   * - Region
     - Cells
     - Cell area (um2)
     - Row area (um2)
     - Utilization
   * - west column
     - 6
     - 1.1
     - 343.0
     - 0.3%
   * - channel over lanes 0 and 1
     - 2,324
     - 316.9
     - 1,346.3
     - 23.5%
   * - hub
     - 16,366
     - 2,386.3
     - 4,757.4
     - 50.2%
   * - channel over lanes 2 and 3
     - 2,261
     - 360.0
     - 1,347.5
     - 26.7%
   * - all
     - 20,957
     - 3,064
     - 7,794
     - 39.3%

The placer put the west pins' 125 port buffers at the west end of the channel rather than in the
west column, which now holds only the AXI reset's first stages and carries the pins' wires up
to the channel. The hub places at a target density of 0.75, because at 0.6 its logic did not fit
beside the nine SRAMs (channel record).

Scan
----

The scan twins take 16 chains on ``scan_in[15:0]`` and ``scan_out[15:0]``: 14 chains of up to
273 flops on ``clk`` (3,818 flops) and 2 of up to 318 on ``aclk`` (635 flops). The ports above
them reach the lanes' own chains through the RTL and are left alone. No chain ends on a
synchronizer's first stage (the synchronizers' first stages have an asynchronous reset and stay
plain flops).

Timing
------

Timing is at SS with the scan flops and clock gates in, 5% OCV and the specified uncertainty,
ideal clocks before the tree. The levels' report (``make levels-STAGE``) sorts every endpoint by
the levels that its path joins:

.. code-block:: text

   clk   setup WNS   -84.5 ps  TNS    -560.8 ps  failing    27  hold WNS   23.2 ps
   aclk  setup WNS    95.3 ps  TNS       0.0 ps  failing     0  hold WNS   47.0 ps
   cells 20957, cell area 3064 um2, LVT 14.1%, RVT 85.9%, SLVT 0.0%

At placement the paths between registers have 53.8 ps to spare, within the aim of 5% of the
period (45 ps). Only port paths miss, up to 84.5 ps.

.. list-table:: Setup WNS by the levels that a path joins (ps)
   :header-rows: 1

   * - Path
     - Placed
     - Tree
     - Global route
     - Routed
     - After ECO
   * - top to top
     - +53.8
     - +1.7
     - +22.5
     - +22.5
     - +22.5
   * - top to lane
     - +194.4
     - +115.8
     - +93.2
     - +101.6
     - +101.5
   * - lane to top
     - +534.0
     - +494.0
     - +457.8
     - +182.1
     - +182.1
   * - port to top
     - -10.6
     - -35.1
     - -35.7
     - -35.8
     - -35.3
   * - port to lane (``rst_n``)
     - -84.5
     - -182.5
     - -150.4
     - -151.1
     - -151.6
   * - scan port to lane
     - -23.5
     - -64.2
     - -31.5
     - -26.4
     - -26.4
   * - lane to scan port
     - -48.8
     - -102.5
     - -78.1
     - -71.0
     - -71.0
   * - top's chains to and from their ports
     - +102.0
     - +45.6
     - +74.0
     - +68.2
     - +68.2

Every path between two registers meets at every stage, within and across the levels, and hold
meets at FF at every stage after the tree (+9.6 ps routed). The routed design misses on 31
endpoints, all on paths from and to ports:

* ``rst_n`` to the lanes' ``rst_n`` pins (-116 to -152 ps, 4 endpoints) and to five registers of
  the AXI slave (up to -16.2 ps). With ``test_mode`` at 0 the reset reaches them from the
  synchronizer's last stage. Synthesis built the synchronizer's test bypass as an OAI222 whose
  third term (``rst_n`` or the held stage) repeats the second, so the timer still sees a path
  from the port, although the output can't depend on it. The lane's Liberty then asks the reset
  about 190 ps ahead of the lane's clock pin, for its own reset tree. The path is not real in
  functional mode. It needs the bypass kept as a mux by synthesis, or a written exception.
* The scan ports of lanes 2 and 3 in functional mode (7 inputs to -26.4 ps, 13 outputs to
  -71.0 ps). The lane's Liberty times ``scan_in`` and ``scan_out`` whatever ``scan_en`` is, and
  the 330 ps port budget leaves about 250 ps for the 400 um between the west pins and lane 3. The
  lane's ``clk`` to ``scan_out`` arc is 456 ps, because its chains end away from its pins.
* ``smp_valid`` into two bits of the dispatcher's beat buffer (-35.3 ps) and ``vrd_ready`` into
  the verdict queue (-0.5 ps).

Sign-off's own timing of the routed top level finds the same paths: 20 of 9,898 endpoints miss at
SS in functional mode (8 on ``rst_n``, worst -153.4 ps to lane 3, 8 on the lanes' ``scan_in``,
worst -31.3 ps, 3 on ``smp_valid``, worst -40.0 ps, and 1 on ``vrd_ready``), and 1 output
(``scan_out[53]`` from lane 3, -10.8 ps). Hold (+9.6 ps), the other corners and the clocks checks
pass.

Pins and fences
---------------

Before the west pins were spread, the placer packed them into the upper half of the edge by the
channel (211 of 239 pins between 50 and 86 um, none between 10 and 50 um), which the plan rules
out. Spread over the whole edge, some of them reach the channel through 75 um of the west column.
The same change took out the stage fences, which had crowded the routes. The two routed layouts:

.. list-table::
   :header-rows: 1

   * - West pins, stage fences
     - Top to top (ps)
     - Lane to scan port (ps)
     - Scan port to lane (ps)
     - Failing endpoints
     - Edges over derated capacity (placed)
   * - upper half, fences at the pin fields (C7)
     - +97.6
     - -17.0
     - -22.8
     - 28
     - 26
   * - whole edge, no fences (C8)
     - +22.5
     - -71.0
     - -26.4
     - 31
     - 2

Design repair at global route
-----------------------------

The first full runs repaired the design again at global route, as release 1.0 does. The repair
broke no limit, yet it reported 5,873 nets into or over the lanes and SRAMs whose edges it
sharpened, and added 5,728 buffers. On the west pins' nets it stacked up to eight of them within
8 um of the port's first buffer (``scan_in[6]``: 5 buffers after the tree, 16 after the global
route). The long port paths lost up to 130 ps, and the paths between registers 70 ps. The top now
leaves that repair out (``route(design_repair) 0``). The ECO stage still repairs any limit that
the routes break, and found none. Both runs below are on C7's floorplan:

.. list-table::
   :header-rows: 1

   * - Design repair at global route
     - Cells
     - WNS clk (ps)
     - TNS clk (ps)
     - Failing
     - Top to top (ps)
     - Scan port to lane (ps)
   * - kept
     - 26,764
     - -178.5
     - -4,257
     - 82
     - +26.3
     - -95.5
   * - left out
     - 21,035
     - -167.1
     - -801
     - 24
     - +97.6
     - -22.8

Clock tree
----------

The lanes get a tree of their own from the clock port, and the register tree is delayed at its
root by eight buffers until it trails the lanes' pins by at least the lane's insertion delay
(162 ps to 221 ps at SS in its Liberty, mean 191 ps). The SRAMs keep release 1.0's early tap.

.. code-block:: text

   lane                  pin (ps)  registers (ps)  lead (ps)
   g_lane[0].u_lane      173.0     376.2           203.2
   g_lane[3].u_lane      172.3     376.2           203.9
   cts: 11 buffers ahead of aclk

The lead is 13 ps over the lane's mean, because the last root buffer overshot, and the register
tree's 376 ps of latency is long. The SRAMs' taps give them 23 to 73 ps of lead against the
50 ps aimed at, since the nearest taps near the root of the register tree lie far from the banks,
and hold into the SRAMs' inputs meets at FF (+18.2 ps routed). The tree added 579 hold buffers. Flat timing of both levels was
not run, so the skew between the registers on both ends of a cross-level path is not measured.

Later stages
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - WNS clk / aclk (ps)
     - TNS clk (ps)
     - Hold FF (ps)
     - Overflow
     - DRC
   * - placement
     - 20,957
     - -84.5 / +95.3
     - -561
     - (ideal)
     - 2 edges over the derated capacity
     -
   * - clock tree
     - 21,735
     - -186.1 / -38.8
     - -2,524
     - +10.0
     -
     -
   * - global route
     - 22,554
     - -150.4 / +4.4
     - -1,122
     - +10.8
     - 5 edges over the derated capacity, none over capacity
     -
   * - detailed route
     - 22,554
     - -151.1 / -17.0
     - -1,000
     - +9.6
     -
     - 0
   * - ECO
     - 22,554
     - -151.6 / -16.2
     - -1,001
     - +9.6
     -
     - 0

The ECO stage found 38 setup misses, all on the port paths above, and changed nothing. The
routed design has no router violations and no antenna violations, and the GDS holds the lanes'
own layout (412 cells). The first merges put lanes 2 and 3 a lane's width west of their places,
over the hub, because the merge looked for the lane's abstract relative to the DEF's folder and
fell back to an empty cell. It now reads the abstract by its absolute path, and the four lanes'
boxes in the GDS equal those in the DEF. Sign-off's checks run so far on the routed top level:

.. list-table::
   :header-rows: 1

   * - Checks
     - Result
   * - early (constraints and taps on the placed DEF)
     - lock, placement, exceptions, constrained and sdc pass
   * - macros, grid, routing
     - pass
   * - power, ir
     - pass: 0.73% static drop (4.6 mV) from the M9 pins, against the top's 1.5%, at 51.6 mW
   * - slack, clocks
     - slack fails at SS in functional mode (20 endpoints, -153.4 ps, and 1 output, -10.8 ps);
       hold +9.6 ps; clocks pass
   * - drc, on the merged GDS
     - pass on 90 of the die's 450 windows, with the SRAMs as their LEF pins; 123,405 markers in
       16 rules that stock blocks break too are not judged

What was not checked
--------------------

The top was not taken through a whole sign-off run. LVS, DRC over the whole die, the bench,
equivalence, crossings and electrical checks were not run. Flat timing of both levels, the
levels' budgets against each other and the scan shift through all 64 chains were not run. The
lanes' power and IR figures rest on their Liberty alone, and the SRAMs' on their typical view.
The capacitance model and layer values of the global route are release 1.0's fits, not this
layout's.
