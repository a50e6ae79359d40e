Clock tree and routing
======================

These runs took the placed design through the clock trees, global and detailed routing, fill and
the GDS merge. Setup is reported at SS and hold at FF, from one session that holds both corners.
After routing the timing is on extracted wires (the platform's rules). Areas are standard cells
alone, hold and tree buffers included.

.. list-table::
   :header-rows: 1

   * - Run
     - Layer values
     - Stage
     - WNS clk / aclk (ps)
     - TNS clk (ps)
     - Hold at FF (ps)
     - Hold buffers
     - Overflow
     - DRC
     - Area (um2)
   * - R1
     - platform
     - clock tree
     - +10.2 / +32.2
     - 0
     - +10.0
     - 2,398
     - -
     - -
     - -
   * - R1
     - platform
     - global route
     - +13.7 / +52.9
     - 0
     - +9.5
     - -
     - 2 edges
     - -
     - -
   * - R1
     - platform
     - routed
     - +23.1 / +64.5
     - 0
     - +9.7
     - -
     - -
     - 0
     - -
   * - R2
     - fit from R1
     - clock tree
     - +11.0 / +57.5
     - 0
     - +10.0
     - 1,788
     - -
     - -
     - -
   * - R2
     - fit from R1
     - global route
     - +22.5 / +53.6
     - 0
     - +9.8
     - -
     - 1 edge
     - -
     - -
   * - R2
     - fit from R1
     - routed
     - +14.2 / +57.7
     - 0
     - +8.7
     - -
     - -
     - 0
     - -
   * - R3
     - fit from R2
     - clock tree
     - +15.9 / +26.7
     - 0
     - +10.0
     - 2,261
     - -
     - -
     - 12,799
   * - R3
     - fit from R2
     - global route
     - +14.0 / +52.8
     - 0
     - +9.8
     - -
     - 0
     - -
     - -
   * - R3
     - fit from R2
     - routed
     - +11.9 / +71.2
     - 0
     - +7.9
     - -
     - -
     - 0
     - 12,924
   * - R4
     - fit from R2
     - clock tree
     - +2.1 / +54.5
     - 0
     - +10.0
     - 2,340
     - -
     - -
     - 12,675
   * - R4
     - fit from R2
     - global route
     - +14.2 / +44.4
     - 0
     - +8.8
     - -
     - 1 edge
     - -
     - -
   * - R4
     - fit from R2
     - routed
     - +12.7 / +40.0
     - 0
     - +9.2
     - -
     - -
     - 0
     - 12,792
   * - R5
     - fit from R2
     - global route
     - +14.2 / +44.4
     - 0
     - +8.8
     - -
     - 1 edge
     - -
     - 12,799
   * - R5
     - fit from R2
     - routed
     - +12.8 / +42.1
     - 0
     - +9.5
     - -
     - -
     - 0
     - 12,799

R1 to R3 ran in a trial folder on the netlist of cf4fab0, R4 and R5 in ``build/flow`` on the
netlist of 121bef1. R5 differs from R4 in the names of the SRAM clock buffers and, from the
global route on, by the delay cells on the input ports described below. R1 and R2 derated the
routing layers by 25% for the global route, R3 to R5 by 20%. The overflow counts gcell edges over
the derated capacity, each by one track. The router reported free tracks on all of them, and
detailed routing ended without a violation.

SRAM clock taps
---------------

The first tree left the SRAMs on the tree builder's own terms, and the SRAM clock pins that we
then hung on the register tree loaded its upper levels. One leaf buffer ended with two SRAMs on it
and 110 ps of delay at FF, and a scan hop next to it missed hold by 121 ps. The hold repair spent
3,022 buffers on that. Each SRAM now has a buffer of its own by its clock pin, and the buffer's
input is moved up the branch of the nearest leaf until the SRAM is clocked 50 ps ahead of that
leaf's registers. In R3 the leads lay between 48 and 62 ps at SS. In R5 they lie between 46 and
66 ps in the lanes and between 27 and 71 ps in the hub, where one tap net serves banks on both
sides of the coefficient table and the steps between tree levels are coarse. Hold at the SRAM
inputs is +15.8 ps at FF after routing.

``aclk`` came out of the tree builder 80 to 95 ps earlier than ``clk``. Every crossing into
``aclk`` and every port path of the core into the AXI registers then lost that much, and the
first run missed by 113 ps on ``u_axi_regs.s_axi_rvalid``. Six or seven ``BUFx4f`` at the
``aclk`` root bring the two trees within 10 ps of each other (R5: 292.2 ps for ``clk``, 296.6 ps
for ``aclk``, means of the registers' latencies at SS).

.. code-block:: text

   cts: 7 buffers ahead of aclk, latency clk 292.2 ps, aclk 296.6 ps

SRAM pins off the tracks
------------------------

The first detailed route stopped at once, with no access to the SRAM pins. The upper banks of every
group stood 23.49 um above the lower ones, so that their M4 pins fell between the M4 tracks. The
floorplan now puts them 23.76 um higher, a multiple of 2.16 um, which is both a whole number of rows
and of M4 track pitches. The lower banks sit on the core edge and were already on the tracks.

Worst paths (R5, routed)
------------------------

.. code-block:: text

   clk  setup +12.8  g_lane[1].u_lane.u_metrics.tap2[7][7] to prediction[7][17]
   clk  setup +13.7  g_lane[2].u_lane.u_metrics.tap1[15][2] to prediction[15][16]
   aclk setup +42.1  rst_n to u_axi_regs.s_axi_bvalid
   clk  hold   +9.5  scan hop into g_lane[1].u_lane.u_metrics.tap2[12][7]/SI
   aclk hold  +14.4  scan hop into u_axi_regs.write_data[27]/SI

The core clock's worst paths are the predictor products of the branch metrics, behind the lane's
datapath clock gate. The ``aclk`` path from ``rst_n`` runs through the reset bypass, which the
layout times with ``test_mode`` free.

Sign-off
--------

R4 passed the sign-off groups of the layout and its timing (placement, grid, macros, electrical,
slack, routing, exceptions, constrained, clocks, sdc; antenna does not apply to ASAP7). Its
figures:

.. code-block:: text

   setup_slack_func_SS_ns=0.014495  hold_slack_func_FF_ns=4.1e-05  hold_slack_func_TT_ns=0.01073
   clock_latency_ns=0.2964  clock_skew_ns=0.0585  port_skew_ns=0.0413  clock_slew_ps=35.3
   cell_area_um2=12792  utilisation_pct=64.8  wire_length_um=525177  router_violations=0

Hold at FF passed by 0.04 ps, on ``scan_in[35]`` into its first scan flop. The flow had timed that
path at +15.4 ps. The port budgets count from a reference register that ``at_mean_arrival``
picks, and sign-off picks it in a session of one corner, while the flow holds SS and FF together
and picked another register, 10 ps later at FF. The global-route stage now gives each input path
under 30 ps of hold at FF a delay cell (``HB2xp67``) at its end. In R5 the worst input hold in the
flow is +27.2 ps. The slack and clocks groups were run again on R5 and pass:

.. code-block:: text

   setup_slack_func_SS_ns=0.019784  hold_slack_func_FF_ns=0.009211  hold_slack_func_TT_ns=0.017184
   clock_latency_ns=0.2972  clock_skew_ns=0.0565  port_skew_ns=0.0390  clock_slew_ps=35.2

The worst hold at FF is now a scan hop inside lane 1 (+9.2 ps). The other groups were not run
again on R5.

The SRAM clock buffers of R4 had the names of their nets, and sign-off's SPEF reader took 564 of
their nodes for pins (STA-1652). They are now named apart, and R5 reads without a warning.

Estimates against extraction
----------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Layer values
     - Nets over 20 um
     - Within 10%
     - Median estimate / extracted
     - WNS clk, global route to routed (ps)
   * - R1
     - platform
     - 6,137
     - 50.6%
     - 1.080
     - +13.7 to +23.1
   * - R2
     - fit from R1
     - 6,107
     - 57.4%
     - 0.960
     - +22.5 to +14.2
   * - R5
     - fit from R2, median centred
     - 6,333
     - 57.6%
     - 0.996
     - +14.2 to +12.8

The worst slack at global route stays within 12 ps of the routed one for both clocks in every run.
The capacitance target of 10% on 90% of the nets is not met. The extracted capacitance per micron of
the long nets spreads from 0.127 to 0.203 fF/um between the 10th and 90th percentiles, because of
what lies next to each wire. One value per layer can't follow that, and the best fit foresees at
most 61% of the nets within 10%. The fit in ``flow/layer_rc.tcl`` mainly takes out the 8% by which
the global-route estimate exceeded extraction with the platform's values. The resistances come out
as the rules give them (M2 29.7, M4 18.0, M6 11.9 ohm/um).

Not run or not checked here: the shift mode in the flow (sign-off times it), IR drop, the drc and
lvs decks, equivalence of the routed netlist.
