Placement
=========

These runs took the synthesized design through the floorplan, the scan swap, the power grid,
timing-driven placement and scan stitching, and timed the placed design at SS with ideal clocks.

P1 (four lanes) missed by 292 ps. The scan enable was wired to every scan flop before placement
with no buffer tree, and timing-driven placement pulled whole lanes towards the hub to shorten it.
Wiring the enable at the stitch instead, and starting and ending every chain at the west scan pins,
brought the miss to 226 ps. The remaining failures were on ``vrd_ready`` into the verdict queue and
on the lanes' metric paths.

The layout also timed ``scan_en`` into every scan input at the core period, although both
sign-off modes hold it constant by case analysis. We dropped that setup check in the layout stages
alone (hold on it stays checked), and with it the need for SLVT cells: P7 met the period with four
lanes. The synthesis derate of 10% stays, because a netlist built for the bare period left about
six times as many failing endpoints after placement.

With three lanes (P8, a clean checkout of 035c561) the placed design misses by 18.5 ps on two
endpoints, within the 5% aimed at for this stage (45 ps), and ``aclk`` has 242 ps to spare:

.. code-block:: text

   clk   setup WNS   -18.5 ps  TNS     -32.7 ps  failing     2  hold WNS   20.5 ps
   aclk  setup WNS   242.1 ps  TNS       0.0 ps  failing     0  hold WNS   22.2 ps
   cells 93532, cell area 12442 um2, LVT 44.4%, RVT 55.6%, SLVT 0.0%

The worst path runs from a lane's best-state metric to the final-state trackers' reliability
flags (``u_best.best_metric`` to ``u_trace.g_finals.final_low_reliability``). The next is the
coefficient-set select of the branch metrics, which fans out to about 500 loads ahead of the
predictor products. Both are RTL fixes (a register stage on a value needed once per segment, and a
registered coefficient select).

The core is 440.0 x 73.4 um (6.0:1) with 63.6% utilization after placement, the die 445.6 x
78.0 um. A trial global route of the three-lane placement just before that commit (94,709 cells) showed
no overflow; it was not repeated on P8. The floorplan check passes on
the placed DEF (pins on their edges, banks facing their channels, 64 chains of 211 to 213 flops,
signals on M1 to M7, every handshake output from a flip-flop), and the early sign-off run passes.
Not run at this stage: clock tree, detailed routing, hold at FF, IR drop.

The picture in ``placed.png`` is of run P9 (RTL of 121bef1, flow of 91133eb), which is the
placement that the routed runs and the first whole sign-off run start from, and ``routed.png`` is
of run R5.
