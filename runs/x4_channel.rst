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
through buffers. A register one or two stages from a lane's pins counts with that lane's ports.

Result
------

With the lane's abstract (92.232 x 72.630 um, its 267-row core with a row of margin at each edge,
the same in its early and final views) the lanes take 269 of the 304 rows, and the channel is 35
rows (9.45 um). Its routes reach the die edge, so 11.61 um of height carry wires. Lane 1 carries
the most (run C8 below):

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
     - 137
     - 242
     - 0
     - 193.6
     - 70.8%
   * - M6
     - 71
     - 181
     - 24
     - 125.6
     - 56.5%
   * - all
     - 322
     - 724
     - 60
     - 531.2
     - 60.6%

The 322 nets are the 103 AXI nets (port buffers at the west end of the channel to the slave in
the hub), 94 scan nets (the lanes' chains and the top's own), 111 feed and result nets of lanes 0
and 1 (the feed word to lane 1 also reaches lane 0's far stage), 7 nets of the hub's own logic
and 7 clock, reset and test nets. Over lane 0 there are 234 nets (44.1%), over lane 2 191
(36.0%), and nothing crosses the far half of lane 3, whose pins face the hub.

No gcell edge in the channel is over its capacity, nor over the derated capacity. The router's
summary lists 2 edges over the derated capacity, both in the hub (``GRT-9010``, with free tracks
left). The map (``runs/x4_channel.png``, layers M2 to M7, from run C9 below) shows the lanes and SRAMs as full,
because their blockages take every track. The channel over lanes 0 and 1 is the busiest stretch
of the strip, and it is lighter east of the hub.

.. code-block:: text

   [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (245.1, 78.7) (247.4, 80.9) um: 110% of what detailed routing can fill; 0.6% of the die is above 100%.

The channel keeps its height, so the lane keeps its 267-row core. With about 40% of the usable
tracks left over lane 1, the channel could lose a few rows, but the lane's pins and the long nets
of lanes 0 and 3 need the room, so we left it. The routed top level has no router violations.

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
     - lane's final views, fences hold only the stage next to each outer lane, AXI reset's first
       stages in the west column
     - 319
     - 26, 19 of them at the east end of lane 0's fence
     - -91.8
   * - C8
     - as C7, west pins spread over the whole edge, no fences for the stages
     - 322
     - 2, both in the hub
     - -84.5

C1 to C4 used a stand-in abstract of the lane (``flow/hurley_sova_x4/lane_standin.py``: the
planned 267-row outline, pins in port order at the hub end of the north edge, M7 straps as supply
pins) and no lane Liberty, so their WNS leaves out every path into and out of a lane. C5 on read
the lane's abstract and Liberty, and their failing endpoints are all on port paths (see the
placement record).

Three causes came up first. The scan swap replaced every flop with a new instance, which dropped
the floorplan's placement groups, so C1 ran without guidance. The placer keeps other cells out of
a region, so C2's fences along the whole channel pushed the hub's overflow past them to the far
ends of lanes 0 and 3. At the target density of 0.6 the hub's logic did not fit beside its nine
SRAMs, and in C3 it spilled over lane 1 and crowded that lane's pins. Soft blockages over the
whole channel at 0.6 only moved the spill: about 250 cells of the grader went to the west column,
200 um from the hub, and the placed WNS fell to -690 ps. The hub now places at 0.75, and soft
blockages keep logic off the channel over lanes 0 and 3 beyond their pin fields, while repair can
still put buffers there.

The fences for the outer lanes' stages then caused the crowding themselves. Their registers piled
against the fence's edge that faces the hub, where the channel's wires pass. C6 failed its global
route after the tree (``GRT-0232``, 138% at that edge), a fence reaching all the way to the hub
failed the same way (452% at lane 1's pins), and in C7 19 edges there were over the derated
capacity. Spreading the west pins over the whole edge brought 437 such edges at C7's fence. Without
the fences (C8) the placer still puts the stages in the channel, between each outer lane's pins
and the hub (lane 0's first result stage at a median x of 130 um, lane 3's far feed stage at
370 um), and the channel is clear.

On the first full pass
----------------------

The study ran again on the placement of the first full pass (run C9, layout XR3 in the record of
the first full pass), with the lanes' scan stages in the west column and the reset and bypass
changes in. The channel carries the same nets: 322 over lane 1 on 531.2 usable tracks (60.6%),
237 over lane 0 (44.6%) and 143 over lane 2 (26.9%). The router's summary lists 21 gcell edges
over the derated capacity, each by one track and each with free tracks left, so no edge is
short of tracks. The tightest area lies over the hub, at the channel's lower edge.

.. code-block:: text

   [INFO GRT-9010] 21 gcell edges exceed the adjusted capacity by 21 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (240.5, 75.2) (242.8, 77.5) um: 110% of what detailed routing can fill; 0.4% of the die is above 100%.

What was not checked
--------------------

The study is a global route of the placed design. The tree and the repairs after it add cells to
the channel, and only the router's summaries of the later stages were read for them (5 edges over
the derated capacity after the global route's repair, none over capacity). The lane's 540 pins are
0.084 um deep under its own M5 obstruction, and the router reached all of them.
