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
The banks and the table take the hub's south edge, so the grader and the verdict queue did not
go to the verdict pins: the placer put their registers in the hub's upper half (median heights
77 um and 67 um), between the lanes' result stages and the reference banks. Their paths to the
verdict pins meet. A trial that held the verdict queue's 459 registers in the east reference
group's channel, by the verdict pins, took the paths between registers to -98 ps at placement
and the port paths to -102 ps at global route (103 failing endpoints), so the queue stays where
the placer puts it. The AXI slave and register file (635 registers, found as those clocked from ``aclk``)
are held above the table, in a region from (223.2, 46.2) to (279.9, 74.8), so that the staging
buffer's 512 bits reach the table without crossing the channel. The AXI reset's first two stages
are held in the west column, by ``aresetn``.

The registers next to the outer lanes (the far feed stage and the first result stage of lanes 0
and 3, 108 each) are found from the lanes' pins through the logic and held at the pin fields, in
regions from x 74.4 to 110.4 and from 392.6 to 428.6 in the channel. The second result stages are
left to timing-driven placement, which put them in the channel between each outer lane and the
hub. Soft blockages keep logic off the channel over lanes 0 and 3 beyond their pin fields. Pins are
placed as in release 1.0: ``smp_*``, ``clk`` and ``rst_n`` north over the hub, ``ref_*`` and
``vrd_*`` south over the hub, and the 239 AXI, scan and test pins along the whole west edge.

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
     - 2,175
     - 289.0
     - 1,346.3
     - 21.5%
   * - hub
     - 16,601
     - 2,445.3
     - 4,757.4
     - 51.4%
   * - channel over lanes 2 and 3
     - 2,111
     - 329.6
     - 1,347.5
     - 24.5%
   * - all
     - 20,893
     - 3,065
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

   clk   setup WNS   -91.8 ps  TNS    -682.9 ps  failing    19  hold WNS   24.8 ps
   aclk  setup WNS   122.3 ps  TNS       0.0 ps  failing     0  hold WNS   43.6 ps
   cells 20893, cell area 3065 um2, LVT 13.4%, RVT 86.6%, SLVT 0.0%

At placement the paths between registers have 69.5 ps to spare, well within the aim of 5% of the
period (45 ps). Only the port paths below miss, up to 91.8 ps.

.. list-table:: Setup WNS by the levels that a path joins (ps)
   :header-rows: 1

   * - Path
     - Placed
     - Tree
     - Global route
     - Routed
     - After ECO
   * - top to top
     - +69.5
     - +82.4
     - +104.2
     - +97.6
     - +97.6
   * - top to lane
     - +198.2
     - +123.2
     - +103.5
     - +102.8
     - +102.8
   * - lane to top
     - +595.3
     - +550.7
     - +422.1
     - +420.5
     - +420.5
   * - port to top
     - +29.3
     - -5.7
     - -32.6
     - -30.6
     - -10.6
   * - port to lane (``rst_n``)
     - -91.8
     - -189.8
     - -176.3
     - -167.1
     - -167.1
   * - scan port to lane
     - -37.3
     - -108.8
     - -24.2
     - -22.8
     - -22.8
   * - lane to scan port
     - -61.7
     - -118.9
     - -17.7
     - -22.9
     - -17.0
   * - top's chains to and from their ports
     - +101.4
     - +85.0
     - +115.0
     - +103.6
     - +103.6

Every path between two registers meets at every stage, within and across the levels, and hold
meets at FF at every stage after the tree (top to top +12.0 ps routed). The routed design misses
on 28 endpoints, all on paths from and to ports:

* ``rst_n`` to the lanes' ``rst_n`` pins (-141 to -167 ps, 4 endpoints) and to a few registers
  of the dispatcher and the AXI slave (up to -10.6 ps). With ``test_mode`` at 0 the reset reaches
  them from the synchronizer's last stage. Synthesis built the synchronizer's test bypass as an
  OAI222 whose third term (``rst_n`` or the held stage) repeats the second, so the timer still
  sees a path from the port, although the output can't depend on it. The lane's Liberty then asks
  the reset about 190 ps ahead of the lane's clock pin, for its own reset tree. The path is not
  real in functional mode. It needs the bypass kept as a mux by synthesis, or a written exception.
* The scan ports of lanes 2 and 3 in functional mode (8 inputs to -22.8 ps, 10 outputs to
  -17.0 ps). The lane's Liberty times ``scan_in`` and ``scan_out`` whatever ``scan_en`` is, and
  the 330 ps port budget leaves about 250 ps for the 400 um between the west pins and lane 3. The
  lane's ``clk`` to ``scan_out`` arc is 456 ps, because its chains end away from its pins.

Sign-off's own timing of the routed top level agrees: 24 of 9,898 endpoints miss at SS in
functional mode, 13 on ``rst_n`` (worst -169.6 ps, to lane 3) and 11 on the lanes' ``scan_in``
(worst -27.7 ps), while hold (+12.0 ps), the other corners and the clocks checks pass.

Design repair at global route
-----------------------------

The first full run repaired the design again at global route, as release 1.0 does. The repair
broke no limit, yet it reported 5,873 nets into or over the lanes and SRAMs whose edges it
sharpened, and added 5,728 buffers. On the west pins' nets it stacked up to eight of them within
8 um of the port's first buffer (``scan_in[6]``: 5 buffers after the tree, 16 after the global
route). The long port paths lost up to 130 ps, and the top-internal paths 65 ps. The top now
leaves that repair out (``route(design_repair) 0``). The ECO stage still repairs any limit that
the routes break, and found none.

.. list-table:: Routed top level, with and without the design repair at global route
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
   g_lane[0].u_lane      168.3     382.4           214.1
   g_lane[3].u_lane      167.7     382.4           214.7
   cts: 11 buffers ahead of aclk, registers at 382.4 ps on clk and 384.2 ps on aclk

The lead is 23 ps over the lane's mean, because the last root buffer overshot, and the register
tree's 382 ps of latency is long. Flat timing of both levels was not run, so the skew between
the registers on both ends of a cross-level path is not measured.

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
     - 20,893
     - -91.8 / +122.3
     - -683
     - (ideal)
     - 26 edges over the derated capacity
     -
   * - clock tree
     - 20,140
     - -194.8 / +62.1
     - -3,050
     - +10.1
     -
     -
   * - global route
     - 21,035
     - -176.3 / -5.1
     - -852
     - +11.8
     - 63 edges over the derated capacity, none over capacity
     -
   * - detailed route
     - 21,035
     - -167.1 / -10.5
     - -922
     - +12.0
     -
     - 0
   * - ECO
     - 21,035
     - -167.1 / -10.6
     - -801
     - +12.0
     -
     - 0

The routed design has no router violations and no antenna violations, and the GDS holds the
lanes' own layout (405 cells). Sign-off's checks run so far on the routed top level:

.. list-table::
   :header-rows: 1

   * - Checks
     - Result
   * - early (constraints and taps on the placed DEF)
     - lock, placement, exceptions, constrained and sdc pass
   * - macros, grid, routing
     - pass
   * - power, ir (on the run with the design repair kept)
     - pass: 0.68% static drop (4.3 mV) from the M9 pins, against the top's 1.5%
   * - slack, clocks
     - slack fails at SS in functional mode (24 endpoints, -169.6 ps); hold +12.0 ps; clocks pass

What was not checked
--------------------

The top was not taken through a whole sign-off run. DRC and LVS on the merged GDS, the bench,
equivalence, crossings and electrical checks were not run. Flat timing of both levels, the
levels' budgets against each other and the scan shift through all 64 chains were not run. The
lanes' power and IR figures rest on their Liberty alone, and the SRAMs' on their typical view.
The capacitance model and layer values of the global route are release 1.0's fits, not this
layout's.
