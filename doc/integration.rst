Hurley-SOVA integration notes
=============================

Hurley-SOVA is the write-verify detector of the tape controller, and a chip has one of them. It
takes the equalized read-back samples of 32 tracks from the read-channel front end, detects them
in three soft-output Viterbi lanes, compares the decisions with the written bits from the data-set
buffer manager and returns one 64-bit verdict for every segment of 1,024 bits. The block
(``hurley_sova``) is a hard macro on ASAP7, a 6:1 strip of 85,242 synthesized cells and 21 SRAMs
(444.906 x 77.490 um, 34,476 um2) that sits between the front end to the north and the buffer
manager to the south. Software sets it up over AXI4-Lite. The ports and registers are described in
the Hurley-SOVA interface specification and the detection in the Hurley-SOVA specification. The
block is one level, so its own timing is the flat timing, and every figure below comes from run
W5 (the release build) unless another run is named.

Three lanes verify the 32 tracks at three quarters of the top tape speed. Each lane detects one
channel bit per ``clk`` cycle, so three lanes give 3.36 Gb/s, which covers 32 tracks at 97.5 Mb/s
each (130 Mb/s is the top speed). The front end must therefore not offer segments faster than
that, and the sample port stalls it when all lanes are busy. Software reads the lane count from
INFO (0x000, lanes = 3) and must keep the tape at or below three quarters of top speed while it
verifies. The block draws 126.5 mW on the workload run at SS (an estimate, see
Estimates below).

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

The port budgets below count from the mean clock arrival at the block's registers, so the chip's
clock tree must be balanced to the block's own insertion delay: a chip register that talks to
the block should be clocked at the block's clock pin arrival plus the mean insertion delay below.
The timing models carry the same delays as ``min_clock_tree_path`` and ``max_clock_tree_path``
arcs, which a chip-level tree builder or STA reads directly.

.. list-table:: Clock insertion delay from the clock pin to the register clock pins (ps)
   :header-rows: 1

   * - Clock
     - SS, least to most
     - SS, mean at the port registers
     - FF, least to most
     - FF, mean at the port registers
   * - ``clk``
     - 187 to 284
     - 279
     - 110 to 175
     - 166
   * - ``aclk``
     - 260 to 282
     - 277
     - 163 to 178
     - 174

The ranges are the models' ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs at the smallest
input transition, and the means are sign-off's clock arrival at the port registers (run W5).
Any difference between the chip's arrival and that mean comes out of the port budgets, on the
block's side or the neighbour's. Inside the block the port registers of each clock lie within
29 ps of their mean at SS (the limit is 5% of the period).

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

The lanes are placed from west to east as lane 0, lane 1, hub and lane 2. The hub holds the
dispatcher, reference buffer, grader and coefficient table, so the data pins are over and under
the middle of the strip. The AXI slave sits at the west end by its pins. The outline was set at
RTL freeze, when standard cells with scan and the macros filled 62% of the core, and the LEF view
carries it with every pin shape. The table gives the pins of each edge in order, with their
distance from the die's south-west corner, so that the neighbours can be placed to face them.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins in order (distance in um)
     - Neighbour
   * - north
     - ``rst_n`` (236.0), ``clk`` (247.7), samples ``smp_*`` (264.3 to 273.3, ``smp_ready``
       last)
     - read-channel front end
   * - south
     - verdicts ``vrd_*`` and reference ``ref_*`` from 226.5 to 319.0: ``vrd_data`` bits from
       226.5, the handshakes and tags of both ports between 281.5 and 304.2, then ``vrd_data``
       and ``ref_data`` bits to 319.0
     - data-set buffer manager
   * - west (from the south)
     - ``scan_in`` (0.7 to 4.5), ``scan_out`` (22.6 to 35.3), ``scan_en`` (41.1), ``aclk``
       (51.3), AXI4-Lite ``s_axi_*`` with ``test_mode`` (55.9) and ``aresetn`` (56.9) among
       them (51.7 to 63.3), ``scan_in`` (72.2 to 76.3), the unused address bits (76.4 to 76.7)
     - AXI interconnect, test controller

The east edge has no pins.

Power
-----

The block is powered from above rather than from its edges. Its grid has M1 followpin rails,
straps on M5, M6 and M7, and a mesh of VDD and VSS straps on M8 and M9 (1.6 um wide, 6 um and
10 um pitch), which are the supply pins of the LEF view. The chip feeds the M9 straps from VDD and VSS bumps
placed over the block. Signals of the block stay on M1 to M7, and
the chip routes no signal over it.

The static IR-drop limit is 3% per rail at SS, which is 18.9 mV at 0.63 V. It covers the whole
path from the bump to the cell, and the drops of the chip's bumps and package and of the block's
grid add up, so the 3% is shared out between the levels. The block's own share is measured with
a source on each of the 44 M9 pin shapes of each rail, which is the feed that the chip's grid is
assumed to give: 0.84% on VDD and 1.15% (7.2 mV) on VSS. That leaves 1.85% (11.7 mV) for the
chip's grid, bumps and package. The block draws about 200 mA at SS on the workload run
(3.7 W/mm2), so the resistance from bump to the block's M9 must stay under about 0.058 ohm per
rail. The chip's bump pitch is not fixed yet, and no run with the bumps as sources has been made.

Keep-outs and halos
-------------------

The LEF view blocks every layer that the block uses (M1 to M9) over the whole die, so the chip
routes around the block and reaches its pins at the edge. The blockage on M9 also covers the 44
M9 supply pin shapes of each rail: a chip router that keeps vias out of a blockage must be told
to land on those pins through it. The derivative's abstract leaves a gap around each supply
strap instead (see "Four-lane derivative, release 2.0"). The pins are on M4 and M5 at the die edge.
Keep a placement halo of 2 um around the block, so that the chip's cells and fill do not crowd
the pin access. The block's own rows stop 2.16 um inside the die edge, and its tap cells lie
within its core, so the chip needs no taps of its own along the block.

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
     - high to shift, low to capture, 5 ns budget outside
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
so every flip-flop shifts. ``scan_en`` is timed in the shift mode as an input on the shift clock,
so the tester may switch it between shift and capture like any other scan input. With ``test_mode`` high the tester drives the synchronous resets
directly from ``rst_n`` and ``aresetn`` during capture. The SRAMs have no test logic in the
block.

Hand-off views
--------------

``make views`` writes every view from the released layout (after the ECO stage) into
``build/views/``, and ``make check-views`` holds them to the final netlist and layout.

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

Estimates
---------

The SRAMs (fakeram7_128x64 and fakeram_256x64) have only a typical timing view, which the
constraints derate by 10% for the slow and fast corners. Everything that passes through them is therefore an
estimate: the traceback step from a survivor bank's read data to the state register, the reads of
the reference buffer and the coefficient table, the hold margins at the SRAM inputs, the SRAMs'
share of the power (1.6 mW and 2.4 mW each, from the specification's limits) and so the IR drop.
The block's Liberty models carry these estimates into the chip's timing. When real SRAM views
arrive, the block must be signed off again before the chip relies on its models.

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
segments run to their end and deliver their verdicts, and lane_busy clears once the last of them
has left the verdict port, so a core reset after that loses no verdict. Opening beats that arrive meanwhile are
dropped, and their segments get no verdict. Note that lane_busy only clears if the front end
keeps sending the remaining beats of the open segments and the buffer manager keeps taking
verdicts.

Release 1.1
-----------

Release 1.1 adds the verdict's first_error field in bits 52:43 (see the interface
specification). It is release 1.0's layout with the new logic added as an ECO, so nothing at the
boundary moved: the abstract LEF has the same pins, shapes and size as release 1.0's, and the
ports, their order, their budgets and the outline are unchanged. The views of release 1.1 come
from ``make views`` in ``build/eco/views/``. Their timing differs from release 1.0's by a few
picoseconds. The mean clock arrival at the port registers is 280.5 ps at SS and 166.6 ps at FF for
``clk`` (run W7), against 279 and 166 ps in release 1.0, and ``aclk``'s is unchanged. The block
draws 126.8 mW on the workload run at SS (an estimate).

Releases 1.4 and 2.3
--------------------

Releases 1.4 (three lanes) and 2.3 (four lanes) have the function of releases 1.3 and 2.2, with
the same ports, modes, constraints, port budgets and reference port rules. A sample beat that the
block drops because no open segment takes it now releases only a reference whose first beat
transferred before that sample beat, so the in-time reference of the segment four on is graded
even when the dropped beat waits in the block behind an opening. Releases 1.3 and 2.2 gave that
segment no_reference. Both releases are laid out again from their sources: take every view from
``make views`` and ``make x4-views``. Their figures are in the README and
``runs/reference_segments.rst`` (run MS8).

Releases 1.3 and 2.2
--------------------

Releases 1.3 (three lanes) and 2.2 (four lanes) have release 1.1's function with the reference
buffer and STATUS described in the interface specification. The ports, modes, constraints and
port budgets are unchanged. What a buffer manager sees differently: a reference must begin before
its segment's 121st sample beat, and every in-rule reference is graded against its own segment
only. Late references are dropped as they arrive, and the references of segments whose opening
was dropped or that a core reset lost are released by those segments' own sample beats, so they
hold the reference port no longer than a few cycles after the segment's last beat. Every source
order gives right verdicts, and lane_busy stays set until the lane's last verdict has left the
verdict port. Releases 1.2 and 2.1 had the same ports but could drop an in-time reference or
grade a late one against the segment four on. Release 1.3 is laid out whole from its sources, so
its placement, clock tree and timing views are new: take every view from ``make views``
(``build/views/``), and release 2.2's from ``make x4-views``. The sections on the derivative below
give release 2.0's figures; those of releases 1.3 and 2.2 are in the README and
``runs/reference_segments.rst`` (run MS7).


Four-lane derivative, release 2.0
---------------------------------

The four-lane derivative ``hurley_sova_x4`` (see the specification, section "Four-lane
derivative") has release 1.1's function with four lanes, so it verifies the 32 tracks at the top
tape speed of 130 Mb/s, and INFO reads four lanes. It is built in two levels: the lane
``sova_lane`` is hardened once and placed four times by the top level. For the chip it is one
block like release 1.1, with the same ports, the same clocks, modes and port budgets, and the
same edges for its pins. Its views come from ``make x4-views`` (see "Hand-off views of the
derivative" below). The figures in this section come from run MS4, one ``make signoff`` from a
clean checkout of d8f599d, unless another run is named.

Outline and pins
~~~~~~~~~~~~~~~~

The outline is 497.178 x 86.400 um (42,956.2 um2), set at the first synthesis of both levels at
62% and 6:1, against release 1.0's 444.9 x 77.5 um. The 454 signal pins stand on three edges,
7 M4 tracks apart on the west edge (M4) and on M5 on the north and south edges. The east edge
has no pins. The abstract LEF carries every pin shape as placed, and the views check holds them
to the top level's DEF. Distances are from the die's south-west corner, in um.

.. list-table:: Pins of the derivative by interface
   :header-rows: 1

   * - Interface
     - Edge
     - Pins (distance)
     - Neighbour
   * - samples
     - north
     - ``smp_track``, ``smp_seq``, ``smp_first``, ``smp_ready`` and ``smp_valid`` (213.4 to
       216.4), ``smp_data[63:0]`` (216.8 to 237.9)
     - read-channel front end
   * - core clock and reset
     - north
     - ``rst_n`` (200.3), ``clk`` (254.1)
     - clock and reset controller
   * - reference
     - south
     - ``ref_track`` (207.4 to 207.7 and 230.9 to 231.6), ``ref_data[63:0]`` (208.0 to 229.2),
       ``ref_first``, ``ref_ready``, ``ref_seq`` and ``ref_valid`` (229.5 to 231.9)
     - data-set buffer manager
   * - verdicts
     - south
     - ``vrd_data`` bits 53 to 63 (194.9 to 198.3), ``vrd_valid`` (276.3), ``vrd_ready``
       (276.6), ``vrd_data`` bits 0 to 52 (276.9 to 294.4)
     - data-set buffer manager
   * - AXI4-Lite, its clock and reset
     - west
     - ``aresetn`` (12.5), ``aclk`` (12.8), ``s_axi_*`` (13.2 to 51.5)
     - AXI interconnect
   * - test
     - west
     - ``test_mode`` (11.8), ``scan_en`` (12.2); ``scan_in[63:0]`` and ``scan_out[63:0]`` in
       groups from 0.7 to 11.5 and from 53.5 to 85.4, each bit beside the chain registers that
       it meets
     - test controller

Clocks
~~~~~~

``clk`` and ``aclk`` are those of release 1.0: 892.8 ps and 1,785.6 ps, with ``aclk`` a
phase-aligned divide by two of ``clk`` made outside the block, and every path between them timed
in one core period. Inside the block, each lane's registers are clocked by the lane's own tree
behind its clock pin, whose late insertion at the lane's port registers is 199.9 to 219.9 ps at
SS. The top level's tree therefore reaches each lane's clock pin earlier than its own registers
by the lane's lead, the middle of that range (209.9 ps at SS), so that the registers at both ends
of every path between the levels are clocked together (the derivation is in the specification,
section "Four-lane derivative"). The chip sees none of this: it clocks the block at its two clock
pins as it would release 1.1, balanced to the block's insertion delay in the table below.

.. list-table:: Clock insertion delay of the derivative from the clock pin to its registers (ps)
   :header-rows: 1

   * - Clock
     - SS, least to most
     - TT, least to most
     - FF, least to most
   * - ``clk``
     - 276 to 372
     - 209 to 286
     - 171 to 240
   * - ``aclk``
     - 356 to 375
     - 276 to 291
     - 232 to 245

The ranges are the models' ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs (rising) at
the smallest input transition, written with the block's derates in force. They are longer than
release 1.0's (187 to 284 ps for ``clk`` at SS) because the top level's register tree is delayed
at its root until each lane's clock pin leads it by the lane's lead, and ``aclk``'s tree is
delayed to match. The registers inside the lanes are not among them, since the lanes
are timed by their own models, which hold the lanes' trees in their arcs. The port budgets count,
as in release 1.0, from the mean clock arrival at the block's registers (the sign-off command's
reference register for each corner).

Port budgets
~~~~~~~~~~~~

The derivative keeps release 1.0's constraints and budgets at every port: samples 330 ps,
reference 360 ps, verdicts 400 ps and AXI4-Lite 890 ps outside the block, with the same driver,
load and uncertainty (see "Port budgets" above). The lanes' own port budgets inside the block are
the project's and do not reach the chip: the project's budget check holds both levels to them at
SS and FF (specification, section "Four-lane derivative"). On its port budgets the block signed
off with +33.1 ps of setup at SS and +10.6 ps of hold at FF in the functional mode, and +2.59 ns
of setup in shift (run MS4, at SS, TT and FF with the lane's three models).

Power and supply
~~~~~~~~~~~~~~~~

The block draws 153.1 mW on the workload run at SS, 25.3 mW of it in each lane (run
MS4). Its supply pins are the straps of its top grid: VDD and VSS on M9 upright, 1.6 um wide
at a 10 um pitch (49 pin shapes each), and on M8 across, 1.6 um wide at a 6 um pitch (13 for VDD,
14 for VSS). The chip may land its vias on either layer. The abstract blocks M1 to M9 over the
whole die except for a gap of 0.04 um (the layers' least spacing) around each supply strap, so
the chip routes no signal over the block.

The static IR limit of 3% per rail is shared between the chip and the block's two levels, and
the levels' drops add at each lane's cells: the top level drops at most 1.5% from its M9 pins to
its cells and to each lane's M7 supply pins, and each lane at most 1.5% from its pins to its
cells. In run MS4 the top level drops at most 0.86% (5.42 mV on VDD, 0.68% on VSS) and each lane at most 0.59% (3.72 mV on VSS, 0.51% on VDD), and the sum at a lane's
cells, the top level's drop at that lane's pins with the lane's power drawn at them plus the
lane's own, is at most 1.00% (6.32 mV on VSS, 0.66% on VDD). That leaves 2.00% (12.6 mV) of the 3% for the chip's grid, bumps and
package, with the block fed at the 49 M9 pin shapes of each rail. The chip's bump pitch is not
fixed yet, and no run with the bumps as sources has been made.

Scan and test
~~~~~~~~~~~~~

The block keeps 64 scan chains and release 1.0's test controls, with the same modes at the
ports (see "Scan and test" above). Chains 0 to 15 are the top level's own, and lane k has chains
16 + 12k to 27 + 12k, each opened and closed by a register beside the lane's scan pins. Each
chain lies in one clock domain. The longest chain holds 318 flip-flops, so a shift takes
that many ``clk`` cycles at the 100 MHz shift clock. The scan shift check simulates all 64
chains through the linked netlists of both levels.

Resets
~~~~~~

``rst_n`` resets the core on ``clk`` and ``aresetn`` the AXI slave and registers on ``aclk``, as
in release 1.0, each through its synchronizer with ``test_mode`` bypassing it. Each lane takes
the core reset into a register beside its reset pin, so a lane enters and leaves reset one
``clk`` cycle after the hub. Release 1.1's testbench, with its reset runs, passes on the
derivative (the sign-off command's bench check in run MS4). Hold each reset low for at least four
``aclk`` cycles, as for release 1.0.

Hand-off views of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make x4-views`` writes, from the top level's final database, the lane's views and both sign-off
runs, every view of the derivative into ``build/x4/views/``, with a list of their SHA-256 sums
(``SHA256SUMS``). ``make x4-check-views`` holds them to the top level's layout and netlist.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - GDS
     - ``hurley_sova.gds``
     - the top level's layout with the four lanes' layouts merged; the SRAMs stay abstract cells
   * - LEF
     - ``hurley_sova.lef``
     - outline, the 454 signal pins as placed, VDD and VSS pins on M8 and M9, M1 to M9 blocked
       elsewhere
   * - Liberty
     - ``hurley_sova_ss.lib``, ``hurley_sova_tt.lib``, ``hurley_sova_ff.lib``
     - timing model of the whole block at SS, TT and FF, each written in a session with that
       corner alone, with the lanes timed by their own models
   * - netlists
     - ``hurley_sova.v``, ``sova_lane.v``
     - each level's routed netlist as its sign-off run read it; the top level instantiates
       ``sova_lane`` four times
   * - SPEF
     - ``parasitics/hurley_sova_{ss,tt,ff}.spef``, ``parasitics/sova_lane_{ss,tt,ff}.spef``
     - each level's extraction at each corner, as its sign-off run read it; a flat run reads the
       lane's once for each instance
   * - SDC
     - ``constraints/hurley_sova_{func,shift}.sdc``, ``constraints/sova_lane_{func,shift}.sdc``
     - both modes of both levels as the project writes them; the top level's are release 1.0's,
       and they source the sign-off command's helper for the mean clock arrival
   * - SDC at each corner
     - ``constraints/hurley_sova_{func,shift}_{ss,tt,ff}.sdc``, and the same for ``sova_lane``
     - each mode and corner as the sign-off run read it, with every port delay counted from that
       corner's reference register, so that no helper script is needed
   * - lane views
     - ``lane/sova_lane.lef``, ``lane/sova_lane.gds``, ``lane/sova_lane_{ss,tt,ff}.lib``
     - the lane's abstract, layout and models, which the top level's sign-off read

The models are written with ``constraints/hurley_sova_x4/views.sdc``: the two clocks on the built
tree, the functional mode and the block's on-chip variation as in its functional constraints,
without port budgets, drivers, loads or uncertainty, and with the lane's own SS model in place of
the budget model that the top level's layout stages read. The block's derates are in the file
because the timer writes setup and hold arcs with the derates in force and delay arcs without
them. The views check fails when a port is missing from the LEF or any model or has another
direction there, when a LEF pin's layer or rectangle differs from the DEF's, when the LEF's
outline is not the die, when a supply pin lacks a shape on M8 or M9 or lies under the blockage,
when a model lacks the clock pins or the setup, hold and clock-to-output arcs of either clock,
or when the clock-to-output arcs do not fall from SS through TT to FF. ``tests/x4_views_fails.sh``
shows it failing on an abstract with ``vrd_valid`` one M4 track off, on one whose power pin lost
its M9 shapes, and on a typical model without ``vrd_valid``. In run MS4 the check passed:
454 ports in the LEF and the three models, 161 clock-to-output arcs faster at FF than at SS, 454 LEF pins with the DEF's shapes, and supply pins on M8 and M9.

Estimates
~~~~~~~~~

The SRAMs of both levels (fakeram7_128x64 in the lanes and the hub, fakeram_256x64 for the
coefficient table) have only a typical timing view, derated by 10% for the slow and fast
corners. As in release 1.0, everything that passes through them is an estimate: the traceback
step in each lane, the reads of the reference buffer and the coefficient table, the hold margins
at the SRAM inputs, the SRAMs' share of the power and so the IR drop, and the parts of the
block's models that carry these paths. When real SRAM views arrive, both levels must be signed
off again, the lane first, before the chip relies on the block's models.
