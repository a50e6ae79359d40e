Channel of the four-lane top level
==================================

The top level of the four-lane derivative places the hardened lane four times along the strip,
with a channel of top-level rows over all four lanes. The lane's abstract blocks M1 to M7, so
every top-level net between the west pins, the lanes' pins and the hub runs in that channel. We
sized the channel by a global route of the placed top level, with the lanes as blocks, before the
lane was hardened (``make x4-channel``, script ``flow/hurley_sova_x4/channel.tcl``).

The study counts the nets whose routes cross the middle of each lane inside the channel, by
layer, against the horizontal tracks between the lanes' top edge and the die's north edge. Tracks
under the grid's M2 rails and M6 straps are taken off, and the rest are derated by the router's
adjustment of 0.2. Each net is sorted by the ports, lane pins and stage registers that it reaches
through buffers.

Result
------

With the lane's abstract (92.232 x 72.630 um, its 267-row core with a row of margin at each edge,
the same in its early and final views) the lanes take 269 of the 304 rows, and the channel is 35
rows (9.45 um). Its routes reach
the die edge, so 11.61 um of height carry wires. Lane 1 carries the most (run C7 below):

.. list-table::
   :header-rows: 1

   * - Layer
     - Nets over lane 1
     - Tracks
     - Under the grid
     - Usable at 0.8
     - Use
   * - M2
     - 140
     - 301
     - 36
     - 212.0
     - 66.0%
   * - M4
     - 136
     - 242
     - 0
     - 193.6
     - 70.2%
   * - M6
     - 70
     - 181
     - 24
     - 125.6
     - 55.7%
   * - all
     - 319
     - 724
     - 60
     - 531.2
     - 60.1%

The 319 nets are the 102 AXI nets (port buffers at the west end of the channel to the slave in
the hub), 97 scan nets (the lanes' chains and the top's own), 90 feed and result nets of lanes 0
and 1 (the feed word to lane 1 also reaches lane 0's far stage), 22 nets of the hub's own logic
and 8 clock, reset and test nets. Over lane 0 there are 239 nets (45.0%), over lane 2 161
(30.3%), and nothing crosses the far half of lane 3, whose pins face the hub.

No gcell edge in the channel is over its capacity. The router's summary lists 26 edges over the
derated capacity (``GRT-9010``, all with free tracks left): 19 in the channel at the east end of
lane 0's stage fence (x 100 to 110 um), where the registers that the fence holds meet the wires
towards the hub, and the rest in the hub around the top of the coefficient table. The map
(``runs/x4_channel.png``, layers M2 to M7) shows the lanes and SRAMs as full, because their
blockages take every track. The channel over lanes 0 and 1 is the busiest stretch of the strip,
and it is lighter east of the hub. The routed top level has no router violations.

.. code-block:: text

   [INFO GRT-9010] 26 gcell edges exceed the adjusted capacity by 26 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (108.3, 83.2) (110.6, 85.5) um: 108% of what detailed routing can fill; 0.3% of the die is above 100%.

The channel keeps its height, so the lane keeps its 267-row core. With about 40% of the usable
tracks left over lane 1, the channel could lose a few rows, but the lane's pins and the long nets
of lanes 0 and 3 need the room, and the repair at global route adds about 5,700 buffers to them,
so we left it.

How we got there
----------------

The first placements overfilled the channel with logic, not with wires. Each step was judged on
the placed layout and its global route:

.. list-table::
   :header-rows: 1

   * - Run
     - Placement guidance
     - Nets over lane 1
     - Edges over derated capacity
     - Placed WNS clk (ps)
   * - C1
     - none (scan twins lost their groups)
     - 327
     - 12, at lane 1's pins
     - -208.5
   * - C2
     - fences along the channel for the outer lanes' stages, AXI slave above the table
     - 327
     - 582, at lane 0's pins
     - +72.9
   * - C3
     - short fences at the outer lanes' pin fields, density 0.6
     - 310
     - 360, over lane 1
     - +49.2
   * - C4
     - as C3, density 0.75, soft blockages over the far halves of lanes 0 and 3
     - 310
     - 3
     - +79.3
   * - C5
     - as C4, lane's early abstract (35-row channel)
     - 319
     - 58, at the east end of lane 0's fence
     - -128.8
   * - C6
     - as C5, fences reach 30 um towards the hub
     - 315
     - 22, all in the hub
     - -71.1
   * - C7
     - lane's final views, fences hold only the stage next to each outer lane, 10 um towards the
       hub, AXI reset's first stages in the west column
     - 319
     - 26, 19 of them at the east end of lane 0's fence
     - -91.8

C6 went on to fail its global route after the clock tree (``GRT-0232``, 138% at the east end of
lane 0's fence), where the tree's hold buffers joined the two stages piled there. C7 holds only
the first stage at the pins, which passed every later stage and routed with no violations. The
19 edges at its fence's east end exceed the derated capacity but not the tracks. The placement
record has C7's timing.

C1 to C4 used a stand-in abstract of the lane (``flow/hurley_sova_x4/lane_standin.py``: the
planned 267-row outline, pins in port order at the hub end of the north edge, M7 straps as supply
pins) and no lane Liberty, so their WNS leaves out every path into and out of a lane. C5 and C6
read the lane's early abstract and Liberty. C6's failing endpoints are all across the levels (see
the placement record).

Three causes came up. The scan swap replaced every flop with a new instance, which dropped the
floorplan's placement groups, so C1 ran without guidance. The placer keeps other cells out of a
region, so C2's fences along the whole channel pushed the hub's overflow past them to the far ends
of lanes 0 and 3. At the target density of 0.6 the hub's logic did not fit beside its nine SRAMs,
and in C3 it spilled over lane 1 and crowded that lane's pins. Soft blockages over the whole
channel at 0.6 only moved the spill: about 250 cells of the grader went to the west column, 200 um
from the hub, and the placed WNS fell to -690 ps. The hub now places at 0.75, the
stage fences cover only the pin fields, and soft blockages keep logic off the far ends of the
channel while repair can still put buffers there. In C5 the stage registers piled against the
east edge of lane 0's fence, and letting the fence reach 30 um towards the hub spread them.

What was not checked
--------------------

The study is a global route of the placed design. The tree and the repairs after it add cells to
the channel, and only the router's summaries of the later stages were read for them (94 edges over
the derated capacity after the global route's repair, none over capacity). The lane's 540 pins are
0.084 um deep under its own M5 obstruction, and the router reached all of them.
