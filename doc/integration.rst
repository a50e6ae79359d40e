Hurley-SOVA integration notes
=============================

Hurley-SOVA is the write-verify detector of the tape controller, and a chip has one of them. It
takes the equalized read-back samples of 32 tracks from the read-channel front end, detects them
in four soft-output Viterbi lanes, compares the decisions with the written bits from the data-set
buffer manager and returns one 64-bit verdict for every segment of 1,024 bits. The block
(``hurley_sova``) is a hard macro on ASAP7, a 6:1 strip of about 80,000 cells and 25 SRAMs that
sits between the front end to the north and the buffer manager to the south. Software sets it up
over AXI4-Lite. The ports and registers are described in the Hurley-SOVA interface specification
and the detection in the Hurley-SOVA specification.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Period
     - Serves
   * - ``clk``
     - 0.8928 ns (1.12 GHz)
     - lanes, dispatcher, reference buffer, grader, sample, reference and verdict ports
   * - ``aclk``
     - 1.7856 ns (560 MHz)
     - AXI4-Lite slave and registers

``aclk`` must be a phase-aligned divide by two of ``clk``, made outside the block and brought in
on its own port, so that every rising edge of ``aclk`` falls on a rising edge of ``clk``. The
block times the two clocks as one synchronous pair and gives every path between them one core
period. There is no synchronizer between them, so the two clocks must reach the ports with
their edges aligned. Any skew between the two ports comes out of the slack of the crossing
paths, which the block's timing report shows. The AXI master must run on ``aclk`` or its phase,
because the AXI ports are timed against it.

The port budgets below count from the mean clock arrival at the block's registers. The chip's
clock tree should therefore be balanced to the block's own insertion delay, which the timing
view contains.

Resets
------

``rst_n`` resets the core on ``clk`` and ``aresetn`` resets the AXI slave and the registers on
``aclk``. Both are active low. They may be asserted at any time, and the block releases them
synchronously. Each goes through a synchronizer and two more flip-flops on its own clock, and
the logic of the domain takes the reset from the last of them, so the clocks must run while a
reset is held. Hold each reset low for at least four ``aclk`` cycles, to give the other domain
time to see it. The path from each reset port to its first synchronizer stage is limited to one
core period.

At power-up, assert both resets, start both clocks, and release the resets in either order.
Nothing is accepted on AXI until both domains are out of reset, and no segment opens until
software sets enable, so the order of release changes nothing at the ports. Each reset may also
be asserted alone in traffic. The cycles and the outcome at the ports are given in the interface
specification (Resets at the ports). To avoid losing verdicts, stop the block first (see
Stopping below).

``test_mode`` bypasses the synchronizers and must be held low in functional mode.

Port budgets
------------

Every port is constrained with a BUFx2_ASAP7_75t_R driver and a 4 fF load. The budget is the part
of the cycle used outside the block, for inputs and outputs alike, and the minimum delay outside
is zero. A ready output counts as part of its interface. The time left in the block is the
period less the budget and the setup uncertainty (27 ps on ``clk``, 54 ps on ``aclk``).

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Budget outside
     - Left in the block
   * - samples
     - ``smp_*``
     - ``clk``
     - 330 ps
     - 536 ps
   * - reference
     - ``ref_*``
     - ``clk``
     - 360 ps
     - 506 ps
   * - verdicts
     - ``vrd_*``
     - ``clk``
     - 400 ps
     - 466 ps
   * - AXI4-Lite
     - ``s_axi_*``
     - ``aclk``
     - 890 ps
     - 842 ps

Every valid and ready output comes from a flip-flop, and no path runs from an input port to an
output port. A neighbour can therefore spend its whole budget on both sides of a handshake.

Pins and floorplan
------------------

The lanes are placed from west to east as lane 0, lane 1, hub, lane 2, lane 3. The hub holds the
dispatcher, reference buffer, grader and coefficient table, so the data pins are over and under
the middle of the strip. The AXI slave sits at the west end by its pins. The outline is set at
RTL freeze, when standard cells with scan and the macros fill 62% of the core, and the LEF view
carries it.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Neighbour
   * - north, over the hub
     - samples, ``clk``, ``rst_n``
     - read-channel front end
   * - south, under the hub
     - reference, verdicts
     - data-set buffer manager
   * - west
     - AXI4-Lite, ``aclk``, ``aresetn``, scan and test
     - AXI interconnect, test controller

Power
-----

The block is powered from above rather than from its edges. Its grid has M1 followpin rails,
straps on M5 and M6 and a mesh on M8 and M9, and the chip feeds that mesh from VDD and VSS bumps
placed over the block. Signals of the block stay on M1 to M7, and the chip routes no signal over
it.

The static IR-drop limit is 3% per rail at SS, which is 18.9 mV at 0.63 V. It covers the whole
path from the bump to the cell, and the drops of the chip's bumps and package and of the block's
grid add up, so the 3% is shared out between the levels. The block draws about 143 mA, so the
resistance from bump to cell must stay under 0.13 ohm per rail. The block's grid run, made with
a source at each bump over it, gives its own share, and the chip must fit its part in the rest.
At about 2.7 W/mm2 the bumps of both rails are needed over the whole length of the strip.

Scan and test
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Functional mode
     - Shift
   * - ``test_mode``
     - low
     - high (reset synchronizers bypassed)
   * - ``scan_en``
     - low
     - high
   * - ``clk``, ``aclk``
     - 1.12 GHz, 560 MHz
     - both 100 MHz
   * - ``scan_in[63:0]``, ``scan_out[63:0]``
     - unused
     - 64 chains, 5 ns budget outside on each side
   * - ``rst_n``, ``aresetn``
     - as above
     - held high

Each chain lies within one clock domain. The clock gates take ``scan_en`` on their test enable,
so every flip-flop shifts. With ``test_mode`` high the tester drives the synchronous resets
directly from ``rst_n`` and ``aresetn`` during capture. The SRAMs have no test logic in the
block.

Hand-off views
--------------

``make views`` writes every view from the routed layout into ``build/views/``, and
``make check-views`` holds them to the routed netlist and layout.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - GDS
     - ``hurley_sova.gds``
     - the layout with the standard cells merged; the SRAMs stay abstract cells
   * - LEF
     - ``hurley_sova.lef``
     - outline, signal pins, the VDD and VSS pins, and every layer that the block uses blocked
       over the whole die
   * - Liberty
     - ``hurley_sova_ss.lib``, ``hurley_sova_ff.lib``
     - timing model at the slow (SS) and the fast (FF) corner, each written in a session with that
       corner alone
   * - netlist
     - ``hurley_sova.v``
     - routed gate-level Verilog with the scan chains stitched; fill and tap cells left out
   * - SPEF
     - ``hurley_sova.spef``
     - parasitics of the routed layout, extracted with the kit's one set of extraction rules
   * - SDC
     - ``func.sdc``, ``shift.sdc``, ``netlist_trace.tcl``
     - the block's constraints for the functional and shift modes; both source the sign-off
       command's helper for the mean clock arrival, and ``netlist_trace.tcl`` beside them

The timing models are written with ``constraints/views.sdc``: the two clocks on the built tree and
the functional mode, without port budgets, drivers, loads, uncertainty or on-chip variation, which
belong to the level that places the block. A driving cell in that file would be counted into every
arc of the models. The check fails when a port is missing from the LEF or a model or has another
direction there, when the LEF's outline is not the die, when a model lacks the clock pins or the
setup, hold and clock-to-output arcs of either clock, or when a clock-to-output arc of the fast
model is not faster than the slow one's, which is what a model written with both corners loaded
shows. ``tests/views_fails.sh`` shows it failing on a LEF without one pin and on the slow model
standing as the fast one.

The SRAMs have only a typical timing view, so every timing figure through them is an estimate. The
clock insertion delay of ``clk`` in the models is 180 to 298 ps at SS and 113 to 185 ps at FF, at
the smallest input transition (layout of run R7, read from the ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs).

Bringing the block up
---------------------

Nothing in the coefficient table is valid after power-up, so software loads all 32 tracks before
it lets a segment open.

#. Release both resets. An access made earlier waits, because the slave keeps its ready outputs
   low, and it is accepted once both domains are out of reset.
#. Read INFO (0x000) and check the lane count and version.
#. For each track t from 0 to 31, write the 16 STAGING registers (0x400 to 0x43C) with the set of
   track t, then write t to COMMIT (0x014). The write response of COMMIT comes when the copy into
   the table is done, and the next set can then be written into STAGING.
#. Write TARGET (0x00C) with g0 and g1, and THRESHOLD (0x010).
#. Set enable in CTRL (0x004).

Segments open from then on. Opening beats that arrive before enable is set are accepted and
dropped, and those segments get no verdict.

Changing coefficients in traffic
--------------------------------

A track's set can be replaced while segments run. Write the new set into STAGING, which does not
touch the table, and then write the track to COMMIT. Segments of that track that open after the
COMMIT response get the new set, segments already open keep the old one, and a segment that
opens during the copy gets one or the other, never a mix. A COMMIT answered with SLVERR was cut
short by a core reset and must be repeated, because the table may hold part of the new set.

TARGET and THRESHOLD are shared by all tracks and are taken by each segment when it opens, so a
new value applies to segments opened after the write. To change them together with the
coefficient sets, stop the block first.

Stopping
--------

To stop the block, clear enable in CTRL and poll STATUS (0x008) until lane_busy reads 0. Open
segments run to their end and deliver their verdicts. Opening beats that arrive meanwhile are
dropped, and their segments get no verdict. Note that lane_busy only clears if the front end
keeps sending the remaining beats of the open segments and the buffer manager keeps taking
verdicts.
