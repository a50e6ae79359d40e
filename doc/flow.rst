Hurley-SOVA layout flow
=======================

Hurley-SOVA is laid out by a small Tcl flow that takes the synthesized netlist to a routed,
filled and extracted layout and its GDS. Make drives it, one stage a session, and each stage
reads the database of the stage before. The stage scripts in ``flow/`` serve any block. What
belongs to Hurley-SOVA alone (its settings, floorplan, clock trees, ECO margins, layer values and
make variables) lives in ``flow/hurley_sova/``, and the scripts find it through ``BLOCK_DIR`` and
``TOP``, which make passes to every session. A second block would add a folder of its own beside
it and include its make file from the top Makefile in place of ours. The rules that run the tools
are in ``tools/tools.mk``, and the tool notes ("Tools", section Steps) say which tool runs each
stage.

Stages
------

Every layout stage writes an ``.odb`` and a DEF named after it into ``build/flow/``, its log into
``build/flow/logs/`` and its reports into ``build/flow/reports/``. A stage reruns only when the
content of one of its inputs changes, because its stamp in ``build/flow/stamps/`` is a hash of
those inputs.

.. list-table::
   :header-rows: 1

   * - Stage (make target)
     - Scripts
     - Reads
     - Writes
   * - Technology set-up (``setup``)
     - ``make_setup.py``
     - the installed ASAP7 platform
     - ``build/setup/setup.tcl``, ``setup.mk``, ``tracks.tcl``, cell lists
   * - Synthesis (``synth``)
     - ``register_names.py``, ``tools/synth.tcl``
     - RTL, the block's cell models, ``constraints/func.sdc``, the set-up
     - ``build/synth/register_names.txt``, ``build/synth/hurley_sova.v``
   * - Floorplan (``floorplan``)
     - ``floorplan.tcl``, the block's ``floorplan.tcl``
     - netlist, functional constraints
     - ``1_floorplan``
   * - Scan swap
     - ``scan_swap.tcl``
     - ``1_floorplan``
     - ``2_scan_swap``
   * - Power grid
     - ``pdn.tcl``
     - ``2_scan_swap``
     - ``3_pdn``
   * - Placement and scan stitch (``place``)
     - ``place.tcl``, ``scan_stitch.tcl``
     - ``3_pdn``
     - ``4_place``, ``scan_chains.txt``
   * - Placed timing (``timing``)
     - ``report_timing.tcl``
     - ``4_place``
     - ``placed_*.txt``, ``congestion.rpt``
   * - Clock trees (``cts``)
     - ``cts.tcl``, the block's ``clock.tcl``
     - ``4_place``
     - ``5_cts``, ``5_cts_*.txt``
   * - Global route (``grt``)
     - ``global_route.tcl``, ``capacitance_model.py``
     - ``5_cts``, the block's ``capacitance_model.txt``
     - ``6_grt``, ``6_grt.guide``, ``6_grt_ss.spef``, ``6_grt_ff.spef``, ``6_grt_*.txt``
   * - Detailed route (``route``)
     - ``route.tcl``, ``extract.tcl``
     - ``6_grt`` with its guides
     - ``7_route``, ``7_route.spef``, ``7_route_*.txt``
   * - ECO (``eco``)
     - ``eco.tcl``, the block's ``eco.tcl``
     - ``7_route``, ``7_route.spef``
     - ``8_eco``, ``8_eco.spef``, ``final.def``, ``8_eco_*.txt``
   * - Final netlist (``final``)
     - ``finish.tcl``
     - ``8_eco``
     - ``final.v``
   * - GDS (``gds``, ``final``)
     - ``merge_gds.py``
     - ``final.def``
     - ``final.gds``
   * - Pictures (``picture``, ``final``)
     - ``picture.tcl``
     - ``4_place.def``, ``final.def``
     - ``placed.png``, ``routed.png``
   * - Hand-off views (``views``)
     - ``views.tcl``
     - ``8_eco``, ``8_eco.spef``, ``constraints/views.sdc``
     - ``build/views/``
   * - Estimates against sign-off (``correlate``)
     - ``correlate.py``
     - ``6_grt_ss.spef``, ``final.def``, ``6_grt_summary.txt``, a sign-off run's ``SS.spef``,
       ``report.json`` and setup report
     - ``correlation.txt``

``common.tcl`` is sourced by every layout stage. It loads the set-up and the block's
``settings.tcl``, reads a stage with one corner or with SS and FF together, and reads the
constraints for the layout. These free the scan controls that the functional constraints hold at
0, so that shift and reset-bypass paths get buffered and hold-repaired too. It also loads the
layer values and writes each stage's timing summary (setup at SS, hold at FF, by clock, and the
SRAM inputs' hold), which is the ``*_summary.txt`` that the run records quote. The summaries hold
``scan_en`` and ``test_mode`` at 0 while they report, as sign-off's functional mode does, so that
their WNS compares with the signed-off one.

Synthesis names every register as an elaboration of the RTL by Yosys with slang names it
(``register_names.py`` writes the list, and bits of unpacked arrays are named as slang counts
them). The sign-off command's rtl check reads the RTL that way and pairs registers by name.

The global-route stage repairs on the first route's estimates: the electrical limits (unless the
block sets ``route(design_repair)`` to 0), setup, then hold with the HB delay cells allowed, and
then each input path still short of ``route(port_hold_margin)`` gets a delay cell at its end. A
block that sets ``route(setup_margin)`` repairs setup once more after that, keeping every hold
and delay cell in place. The four-lane top level sets it to the ECO stage's 20 ps: its hold cells
on the sample-input paths had left clk 19.6 ps short at global route, which only the ECO stage
repaired after detailed routing, so that the global route's WNS stood 35.1 ps from sign-off's
(record "Capacitance correlation of the four-lane derivative", section "The top level's WNS at
global route"). Releases 1.0 and 1.1 and the lane set no such margin.

The route stage routes on the guides that the global-route stage saved, from which the estimates
were made, and has OpenROAD extract the routed DEF with the commands and cut resistances that
sign-off uses (``extract.tcl``). The layout tool's own extraction read 10% more wire capacitance from the
same rules. The ECO stage extracts its result the same way.

From the clock tree on, a session holds both corners. The ECO stage reads the extraction for each
corner separately, while the route stage reads it once for both.

The ECO stage
-------------

The ECO stage runs in every build, after detailed routing, and the final DEF, netlist, GDS, views
and sign-off all come from its output. It reads the routed database and counts what sign-off's
timing and electrical checks would flag, with the margins of the block's ``eco.tcl``:

.. list-table::
   :header-rows: 1

   * - Check
     - Corner
     - Flagged below
   * - setup
     - SS and FF
     - 5 ps
   * - hold
     - SS and FF
     - 5 ps
   * - hold of paths from the input ports
     - SS and FF
     - 20 ps
   * - slew, capacitance, fanout
     - all
     - the Liberty and SDC limits

The input paths keep 15 ps more than the others because sign-off picks the reference register
of the port budgets at each corner alone, and it found the scan inputs' hold 15 ps tighter than
the flow's two-corner session did. Setup keeps 5 ps because rerouted nets are timed on estimates
until the next extraction.

When nothing is flagged, the stage copies ``7_route`` to ``8_eco`` and ``final.def`` unchanged and
writes ``8_eco_summary.txt``, which then ends with the line ``nothing to repair, routed design
kept unchanged``. Otherwise it repairs the design. The fillers are removed, electrical limits are
repaired first, then setup, then hold, and input paths still short of their margin get a delay
cell at their end. A second setup repair follows if those delay cells cost setup. Every cell that
was neither added nor resized is locked during the legal placement, so only the new and resized
cells move. The wires of every net whose pins changed or moved are removed, the global route is
brought up to date and the detailed router routes those nets again. Fill, extraction and the
timing report follow. The summary then lists what was found, what changed (cells added, resized,
moved and removed, nets routed again) and what is left, with the worst setup and hold slack at
each corner and the router's violation count. On the release layout (W5) it read setup +20.7 ps at
SS and +232.0 ps at FF, hold +29.1 ps at SS and +9.2 ps at FF, and found nothing.

A block's ``eco.tcl`` may also plan edits of its own clock tree (``eco_clock_plan`` and
``eco_clock_apply``), which come before the repair and count as something to do. The four-lane top
level uses them to delay each lane's clock pin until its lead over the top level's registers
meets the lane's views, and keeps 20 ps of setup instead of 5 (see the specification, Timing
across the levels). Its layout stages also time the lanes at SS by a copy of the lane's model
held to the lane's port budgets, while sign-off reads the lane's own model.

Two hazards are handled in the script. If the detailed router stops on a pin of an untouched net
that it cannot reach (DRT-1231), every wire is taken up and the whole design is routed again on
its guides. Rerouted long nets can break the antenna rules again, so the router is run up to two
more times while ``check_antennas`` counts any.

On R7's layout the stage found nothing. The record "ECO on a routed build with hold misses"
gives two trials. In E1, whose repair at global route was skipped, it found 18 setup ends and 4
hold ends under their margins (8 and 1 of them failing) and 258 input paths under 20 ps, added
259 cells, resized 4 and routed 525 nets again. E2 also skipped the hold repair behind the clock
tree, and sign-off failed its routed design with 511 hold ends missing at FF. The stage added
1,212 cells and routed 2,488 nets again, and sign-off then passed it with +3.0 ps of hold at FF.
Neither trial left a router violation.

The stage judges hold at FF alone. Sign-off checks SS and TT too, and in E2 its worst hold miss
was at SS. Repairing FF mended those as well there, but a miss at SS alone would pass the stage
unseen.

Functional ECOs
---------------

A functional change to a released layout is made by three scripts. ``eco_patch.py`` compares the
synthesis of the patched RTL with the routed DEF. It finds the new registers, checks that no
existing register or macro reads them, and copies the fan-in cones of the new registers and of
the outputs that they reach back to existing registers, input ports and macros. A gate whose
twin (same function, same inputs) already stands in the layout is used instead of a copy, unless
it reads a port's buffer, and an input port that the copy reads gets a buffer of its own beside
the port's, so that the paths behind a port keep their loads. New flops become scan flops, join
the clock leaf of their nearest flop on an ungated leaf and the scan chain in front of their
nearest flop in a chain with room. The script writes the edits as a Tcl file of odb calls, the
new chain table and a list of what it copied.

``functional_eco.tcl`` reads the released database, removes the fillers, applies the edits and
legalizes the new cells with every released cell locked. It routes the nets whose pins changed
(incremental global route, then detailed route) and extracts. Repair then works on the new logic,
with every released cell set dont-touch except those on setup paths that the patch left short of
the margin, which may be sized. A sized cell keeps its place, and one that does not fit there goes
back to its old size. Each round of repair is routed and extracted before the next. The margins
and rounds are in the block's ``eco_first_error.tcl``.

``corner_timing.tcl`` reads a routed DEF and its extraction in OpenROAD, one mode and corner a
session, with the constraints read after the extraction, and reports the worst paths, the
``vrd_ready`` paths, the paths through added cells and the added flops' clock arrival against
their leaf neighbours. It picks the same reference register for the port budgets as sign-off,
which the layout tool's two-corner sessions do not. ``make eco-timing`` runs it on both releases.

The block's own files
---------------------

.. list-table::
   :header-rows: 1

   * - File
     - Sets
   * - ``block.mk``
     - the top (``TOP``), the block's folder, the RTL and its parameters (``LANES``), the
       functional, shift and view constraints, the netlist queries they share and the sign-off
       configuration
   * - ``settings.tcl``
     - by stage: the clocks of the reports, the frozen outline, regions, halos and channels, the
       pin sides, tap distance, the grid's widths and pitches, placement density and seed, the
       scan chains, domains, ports and synchronizers, the SRAM clock lead, the hold margins of the
       clock tree and global route, the global route's own setup margin where a block sets one, and
       the global-route layer adjustment
   * - ``floorplan.tcl``
     - region widths in proportion to their cell area, each lane's four banks as a 2 x 2 group
       facing its channel, the hub's two reference groups with the coefficient table between
       them, and the pin sides over the hub
   * - ``clock.tcl``
     - the clock wires priced on M5, the tree with its buffers and non-default rule, and the
       buffers ahead of ``aclk`` that bring its mean latency to that of ``clk``
   * - ``eco.tcl``
     - the ECO margins above and the number of delay-cell and antenna rounds
   * - ``layer_rc.tcl``
     - the fitted layer values for estimates before routing (generated)

The generic scripts read only these. ``floorplan.tcl`` sources the block's floorplan after the
outline is set and before the pins are placed, ``cts.tcl`` sources the block's clock file after
the SRAM clock pins are taken off the tree, and ``eco.tcl`` sources the block's margins first.

Technology set-up
-----------------

``make_setup.py`` writes the set-up from the installed platform (``$FLOW_HOME/platforms/asap7``).
It takes the Liberty files of each corner from the templates in the platform's ``config.mk``, for
the threshold flavours in ``ASAP7_VT`` (``LVT RVT``, the first one for flip-flops and clock
cells), with the SRAM views last. It names the platform's technology, cell and SRAM LEFs, its
``setRC.tcl`` and its extraction rules, and copies its track lines for the metal layers. It then
writes the cell lists that the flow bars or uses. The files are used where the platform keeps
them, and nothing of the kit is rewritten or added to. The set-up only leaves things out or narrows
them:

.. list-table::
   :header-rows: 1

   * - Item
     - Platform
     - Set-up
   * - Liberty
     - LVT, RVT and SLVT at SS, TT and FF
     - LVT and RVT at SS, TT and FF, unchanged
   * - Cells in layout
     - 424 in the LVT and RVT LEFs
     - 332; barred are flip-flops without a scan twin, latches, clock gates, the falling-edge
       scan flops, drives under 0.3 and under 0.5 where a stronger twin exists, and the ``HB``
       delay cells except during hold repair
   * - Cells in synthesis
     - as above
     - as in layout, and the scan flops too
   * - Routing layers
     - M2 to M7, clocks from M4
     - the same
   * - Pin layers
     - M4 and M5
     - the same
   * - Tracks
     - 16 lines
     - the 15 lines of metal layers, without the pad layer's

``make check-setup`` (``checks/setup_check.py``) checks this on a built set-up. It fails if a
Liberty, LEF or RC file lies outside the platform or at another corner, if a named cell is
not in the kit's LEF, if a layer range reaches beyond the platform's, or if a track line differs
from the platform's. ``tests/setup_check_fails.sh`` shows it failing on each of these and on a
missing set-up. On the set-up of R7's build it passes.

Note that the claim holds against the kit, not against the stock flow's list of barred cells
(``*x1p*``, ``*xp*``, ``SDF*`` and ``ICG*`` in the platform's ``config.mk``). The check notes that
layout may use 94 cells of that list, which are the ``xp5``, ``xp67`` and ``x1p5`` drives, the
``xp33`` ones that have no stronger twin, the ``SDFH`` scan flops and the half-site filler. All of
them are cells of the kit with Liberty and LEF views, and sign-off times them like the others.

Layer values before routing
---------------------------

Before detailed routing, wires are estimated from the placement or the global route with one
resistance and capacitance per layer. ``common.tcl`` loads the platform's ``setRC.tcl`` and then
the block's ``layer_rc.tcl``, whose values replace the platform's where they exist. The file is
written by ``flow/correlate.py`` (``make correlate`` writes a new fit to
``build/flow/layer_rc.tcl``, which is copied into the block's folder by hand). It fits each
layer's capacitance so that the global-route estimates of the long signal nets match their
extraction with the platform's rules, with the median ratio centred at 1, and fits resistance per
layer and per via to the extracted resistance.

The committed fit came from run R2 (6,107 signal nets over 20 um, as its header says), which was
routed with values fitted to R1, and R3 to R7 and E1 used it. Its values against the platform's:

.. list-table::
   :header-rows: 1

   * - Layer
     - C platform (fF/um)
     - C fit (fF/um)
     - R platform (ohm/um)
     - R fit (ohm/um)
   * - M2
     - 0.185
     - 0.143
     - 46.2
     - 29.7
   * - M3
     - 0.154
     - 0.164
     - 36.3
     - 31.3
   * - M4
     - 0.189
     - 0.183
     - 20.3
     - 18.0
   * - M5
     - 0.172
     - 0.182
     - 19.3
     - 19.0
   * - M6
     - 0.176
     - 0.141
     - 11.9
     - 11.9
   * - M7
     - 0.147
     - 0.136
     - 12.5
     - 12.5

Vias V1 to V6 come out within 4% of the platform's values, and the average signal wire
(``set_wire_rc -signal``) becomes 0.167 fF/um and 31.2 ohm/um, against 0.173 and 32.3. The clock
wires keep the platform's average, except while the trees are built, when the block's clock file
prices them on M5. Note that these values were fitted to the layout tool's own extraction, which reads
about 10% more than sign-off's.

At global route the estimate is then rescaled net by net by the block's capacitance model
(``capacitance_model.txt``, written by ``capacitance_model.py fit`` through
``make capacitance-model`` from a sign-off run's extraction of a layout and its guides). The model
follows the router's demand around each route and the wiring at the pins, which one value per
layer cannot. The stage is timed on the rescaled parasitics, and they are the estimate that the
correlation check compares. The committed model was fitted on layout B1. The record
"Capacitance correlation of the global route" (``runs/correlation.rst``) gives the measure, the
nets that miss by cause, and the attempts: 65.7% of the long nets within 10% of sign-off's
extraction on R9, against the target of 90%, which stays open.

Two scripts measure what limits the estimate. ``make track-neighbours`` (``track_neighbours.py``,
run by OpenROAD's Python) gives every wire of the long nets the capacitance of its node in a
sign-off run's extraction and sorts it by what lies on the next tracks. ``length_fits.py`` fits
the long nets' extraction to their routed and their guide lengths, split by routing rule. The
record's attempt (d) rests on both.

``correlate.py`` compares the estimate with the extraction of a sign-off run (CI's routed checks,
or the whole run in ``make signoff``), net by net for every net over 20 um of ``final.def``, and
the global route's WNS of each clock with the signed-off WNS. It fails when a target is missed
and ``signoff/pending`` does not list it.
