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

With the lane's early abstract (92.232 x 72.630 um, its 267-row core with a row of margin at each
edge) the lanes take 269 of the 304 rows, and the channel is 35 rows (9.45 um). Its routes reach
the die edge, so 11.61 um of height carry wires. Lane 1 carries the most:

.. list-table::
   :header-rows: 1

   * - Layer
     - Nets over lane 1
     - Tracks
     - Under the grid
     - Usable at 0.8
     - Use
   * - M2
     - 128
     - 301
     - 36
     - 212.0
     - 60.4%
   * - M4
     - 124
     - 242
     - 0
     - 193.6
     - 64.0%
   * - M6
     - 71
     - 181
     - 24
     - 125.6
     - 56.5%
   * - all
     - 315
     - 724
     - 60
     - 531.2
     - 59.3%

The 315 nets are the 102 AXI nets (port buffers in the west column to the slave in the hub), 93
scan nets (the lanes' chains and the top's own), 82 feed and result nets of lanes 0 and 1 (the
feed word to lane 1 also reaches lane 0's far stage), 31 nets of the hub's own logic and 7 clock,
reset and test nets. Over lane 0 there are 242 nets (45.6%), over lane 2 147 (27.7%), and nothing
crosses the far half of lane 3, whose pins face the hub.

No gcell edge in the channel is over its capacity. The router's summary lists 22 edges over the
derated capacity (``GRT-9010``, all with free tracks left), and all of them lie in the hub around
the top of the coefficient table, where the AXI slave sits. The map (``runs/x4_channel.png``,
layers M2 to M7) shows the lanes and SRAMs as full, because their blockages take every track.
The channel over lanes 0 and 1 is the busiest stretch of the strip, and it is lighter east of the
hub.

.. code-block:: text

   [INFO GRT-9010] 22 gcell edges exceed the adjusted capacity by 24 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (232.6, 77.5) (234.8, 79.8) um: 111% of what detailed routing can fill; 0.4% of the die is above 100%.

The channel keeps its height, so the lane keeps its 267-row core. With about 40% of the usable
tracks left over lane 1, the channel could lose a few rows, but the lane's pins and the long nets
of lanes 0 and 3 need the room at detailed routing, so we left it.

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

This is a global route of the placed design only. The clock tree, detailed routing and the lane's
final abstract can each change the figures. The lane's pins are 0.084 um deep and lie under its
own M5 obstruction, and whether the router reaches all 540 of them is known only after detailed
routing.
