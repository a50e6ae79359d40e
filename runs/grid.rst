Power grid
==========

The first whole sign-off run (W1) failed DRC with 1,808 markers in the grid and the static IR
drop with 12.67% on VDD and 10.98% on VSS, against 3%. Both came from one fault. M6 and M8 both
run horizontally, and the grid joined them with stacked M6-to-M8 via arrays, so the M8/M9 mesh
touched the lower grid only where an M6 strap happened to lie under an M8 strap. VDD had two such
arrays and VSS three, each 440.6 um long under one M6 strap, and all of each rail's 0.2 A went
down through them. The thin M5 straps then spread it over the block (2.5 mA in the worst M5
segment, 4.5 mA in M8). The worst VDD point lay on the south edge between two of lane 2's banks,
about 22 um from the nearest connection, and the worst VSS point at lane 2's bank 2. The same
arrays broke the deck: their V6 bar cuts stood 34 nm apart (45 nm needed), and their 440 um long
M7 landing shapes broke the M7 maximum width at their centres (x = 222.45 um).

The grid now has vertical M7 straps (0.544 um at a 5.4 um pitch) and joins M6 to M7 and M7 to M8
separately at a cut pitch of 0.078 um, which gives square cuts 46 nm apart. The M8 and M9 pitches
are halved (6 and 10 um, 1.6 um wide). The cut pitch of 0.34 by 0.08 um from the kit's notes gave
only two columns of cuts per crossing, so it was not kept.

.. list-table:: Trial build R6 (RTL of 121bef1, grid of 168aee3), judged by the sign-off command
   :header-rows: 1

   * - Figure
     - W1
     - R6
   * - DRC markers beyond a stock block's
     - 1,808
     - 0
   * - IR drop VDD
     - 12.67% (79.8 mV)
     - 1.39% (8.74 mV)
   * - IR drop VSS
     - 10.98% (69.2 mV)
     - 0.79% (4.98 mV)
   * - Setup at SS, func
     - +19.8 ps
     - +17.2 ps
   * - Hold at FF
     - +9.2 ps
     - +8.0 ps
   * - Global-route overflow
     - one edge by one track
     - none
   * - Router violations, opens, shorts
     - 0
     - 0

The trial ran the drc, ir, routing and slack checks alone. The whole run was not repeated on the
new grid in this record. Note that the IR check feeds each rail at all 44 of its M9 pin shapes,
as if every M9 strap sat under a bump. The plan feeds the mesh from the chip's bump array over
the block, whose pitch and pad size are not set yet. A real bump pitch adds drop between the
bumps, so the 1.39% is a lower bound until the IR run is repeated with the bumps as sources.
