Earlier releases
================

These releases are given as they were signed off at their own commits, with the figures of the
runs that signed them off. Each has reference buffer faults that later releases mend, the last of them
releases 1.4 and 2.3 (``reference_segments.rst``, and ``reference_buffer.rst`` for releases 1.0 to 2.0).

Releases 1.3 and 2.2: late and lost references
-----------------------------------------------


Release 1.3 is the three-lane block ``hurley_sova`` and release 2.2 the four-lane derivative
``hurley_sova_x4``, both at commit 0d5a75e (the commits after it change records and documents
only). They mend three faults of the reference buffer in releases 1.2 and 2.1, which showed at
the ports of both configurations and with ``LANES = 2``: an in-time reference was dropped by the
discard mark of the segment four before it, and a late reference, or the reference of a segment
lost to a core reset, was graded as the segment four on with no_reference clear. With a 2-bit seq
the port rules of release 1.2 left some of these cases impossible to tell apart, so the rule on
the buffer manager is tightened in terms it sees at its ports: a reference may begin only before
its segment's 121st sample beat has transferred, besides at most two segments ahead (interface,
section "Reference port"). The buffer follows it with two reports from the dispatcher. A discard
mark lasts from a lookup without a complete reference until that segment's 121st beat is sent to
its lane, and every sample beat that no open segment takes frees an unread slot of its track and
seq (specification, section "Reference buffer"). References in time are never dropped, and the
exception that release 1.2 had added to "always in time" is gone. Throughput, latency and the
reference port's pause bound are unchanged. The testbench has directed cases for the faults in its
existing runs, the two-lane case of track 26 among them, and for each fault one of them failed on
the sources of releases 1.2 and 2.1 with 2, 3 and 4 lanes. The record is
``runs/reference_segments.rst``.

The derivative's lane ``sova_lane`` is hardened once and placed four times by the top level (plan,
section "Four-lane derivative"). Its sources are the three-lane sources with ``x4/1_lanes.patch``
(``make x4-src``). The lane's own sources did not change after release 2.1, and MS7 rebuilt it
with release 2.1's figures. ``make lane-final lane-views`` builds the lane and its views, ``make x4-final`` the top
level and ``make x4-views`` the hand-off views of the whole block.

The figures below come from run MS7: one ``make signoff THREADS=8`` from a clean checkout of 0d5a75e
with an empty build folder and an empty HOME, beside the specification's lock, with ``--record`` on
all three configurations (4,005 s). It signed off the lane (SIGNOFF PASS, 27 checks) and the four-
lane top level (SIGNOFF PASS, 29 checks, ``lock``, ``levels`` and ``goals`` among them), and ended the
three-lane block in SIGNOFF OPEN with 27 checks passed and only ``mutants`` failing, on its listed
tool row; ``record`` wrote each configuration's rows of ``runs/signoff.csv``. Every own check passed on
the three-lane block (floorplan, scan shift, reset, SLVT share, views, equivalence, the mutant proof
and the correlation check with its capacitance row listed), and the ten own checks across the
derivative's levels passed.
Timing, power and IR rest on the SRAMs' typical-only views and are estimates.

.. list-table::
   :header-rows: 1

   * - Target
     - Required
     - Release 1.3 (three lanes)
     - Release 2.2 (lane, top level)
   * - Sign-off
     - SIGNOFF PASS
     - OPEN: 27 checks pass, ``mutants`` listed (tool row)
     - lane PASS (27 checks), top level PASS (29; ``lock``, ``levels``, ``goals``)
   * - Core and AXI clocks, every mode and corner
     - met
     - +19.7 ps (functional, SS); shift +2.40 ns
     - lane +14.8 ps, top level +22.3 ps (functional, SS); shift +3.89 ns and +2.47 ns
   * - Hold
     - met at every corner
     - +7.5 ps (FF)
     - lane +9.7 ps, top level +10.1 ps (FF)
   * - Lane throughput, verdict latency
     - at least 92.9%, at most 320 cycles
     - 93.84%, 302 cycles
     - 94.70%, 302 cycles
   * - Cells: planned 80,000 (LANES from 2 to 4); top level at most 31,000
     - nearest with LANES; ceiling
     - 86,205 synthesized
     - 114,054 at all levels (24,396 synthesized in a lane, 16,551 in the top level, 16,522 of them logic)
   * - Die area
     - at most 34,476 um2; at most 42,957 um2
     - 34,475.8 um2 (444.9 x 77.5 um)
     - 42,956.2 um2 (497.2 x 86.4 um)
   * - Static IR drop
     - at most 3%; each level's share at most 1.5%, at a lane's cells at most 3%
     - 1.04%
     - lane 0.59%, top level 0.76%; at a lane's cells 1.00% (own check)
   * - Power at SS on the workload
     - reported
     - 127.1 mW
     - 153.2 mW, 25.3 mW in each lane
   * - Coverage, mutants
     - 90%; 85% and 70%
     - 99.5% and 98.7%; 96.7% and 65% (13 of 20, open)
     - 99.61% and 98.84%; 93.3% and 70%
   * - SLVT share of all cells
     - at most 32%
     - 0% of 95,866 cells (own check)
     - 0% of 128,096 cells, each lane counted four times (own check)
   * - Scan, reset, floorplan, equivalence, views (own checks)
     - pass
     - 64 chains of 211 to 232 flip-flops; no unknown control output after reset; floorplan; equal to the RTL; 454 pins
     - 64 chains of 277 to 318; reset; both floorplans; both levels equal to their RTL; hand-off views (34 files, supply pins on M8 and M9)
   * - Lane port budgets, flat timing (own checks)
     - every pin within budget; flat timing within 5 ps; port-register skew at most 44.6 ps
     - -
     - budgets pass at SS and FF (scan inputs up to 431.4 of 590 ps, scan outputs 562.1 of 660); flat timing agrees in both modes at SS and FF (worst 3.1 ps); skew 14.2 ps (SS) and 11.9 ps (FF)
   * - Global-route capacitance within 10% of extracted
     - 90% of nets over 20 um
     - 67.1% of 6,938 (open)
     - lane 72.1% of 1,137, top level 56.3% of 4,034 (open)
   * - Global-route WNS within 25 ps of signed-off WNS
     - 25 ps for each clock
     - ``clk`` 3.3 ps (+16.4 against +19.7), ``aclk`` 24.3 ps
     - lane 15.1 ps; top level ``clk`` 10.5 ps, ``aclk`` 3.7 ps


Open for releases 1.3 and 2.2, each listed in ``signoff/pending``: the control mutants of the
three-lane configuration (13 of 20, bar 14), where the seventh survivor changes no output and the
project's own proof shows it (the sign-off command, version 1.6d, still leaves it undecided, so
the row is a tool row); and the global-route capacitance correlation at all three levels. The top
level's figure fell from release 2.0's 60.3% of 4,310 nets to 56.3% of 4,034, although its
layer values and model were fitted anew to three layouts together. The fall lies in the layouts.
On the same guides the detailed router kept 70% and 68% of the long nets' M2 on the layouts of
release 2.1 and of 12a6ff7, where release 2.0's layout kept 88%, and moved the rest to M5 and M6,
so the estimate priced on the guides falls short. The same model fitted to each of these three
layouts alone foresees 60.2%, 56.7% and 57.3% of its nets (``runs/x4_correlation.rst``, section
"The top level's fall after release 2.0"). The requirements'
hand-over condition, both correlation targets met in one signed-off run, is therefore unmet, as
for every earlier release.

Releases 1.2 and 2.1: the mended reference buffer
-------------------------------------------------

Release 1.2 is the three-lane block ``hurley_sova`` and release 2.1 the four-lane derivative
``hurley_sova_x4``, both at commit 87827da (the commits after it change records, the mutant
proof's failing case and the pending list's text only). They mend five faults of releases 1.1 and 2.0: late or
released references of one track, a dropped opening beside a graded segment, and the reference of
a segment lost to a core reset could each block the reference port for good; a segment far ahead
of an older one was graded against the wrong bits; and STATUS.lane_busy cleared while verdicts
still waited at the port. The reference buffer now keeps a discard mark per seq, frees a slot in
grading only by that segment's own release, releases references whose segments were lost, and
takes lookups as they come; lane_busy stays set until the lane's last verdict has left the port
(specification, section "Reference buffer"; interface, sections "Registers" and "Reference
port"). The testbench has a directed case for each fault in its existing runs. The three-lane
block now holds release 1.1's first-error field in its own sources and is laid out whole, so the
first-error ECO of release 1.1 (``eco/``, ``tools/eco.mk``) no longer takes part in the build; those
files run at 3d32774. The derivative's sources are the three-lane sources with ``x4/1_lanes.patch``.

The figures below come from run MS6: one ``make signoff THREADS=8`` from a clean checkout of 87827da
with an empty build folder and an empty HOME, beside the specification's lock, with ``--record`` on
all three configurations (3,999 s). It signed off the lane (SIGNOFF PASS, 27 checks) and the four-
lane top level (SIGNOFF PASS, 29 checks, ``lock``, ``levels`` and ``goals`` among them), and ended the
three-lane block in SIGNOFF OPEN with 27 checks passed and only ``mutants`` failing, on its listed
tool row; ``record`` wrote each configuration's rows of ``runs/signoff.csv``. Every own check passed on
the three-lane block (floorplan, scan shift, reset, SLVT share, views, equivalence, the mutant proof
and the correlation check with its capacitance row listed), and the ten own checks across the
derivative's levels passed.
Timing, power and IR rest on the SRAMs' typical-only views and are estimates.

.. list-table::
   :header-rows: 1

   * - Target
     - Required
     - Release 1.2 (three lanes)
     - Release 2.1 (lane, top level)
   * - Sign-off
     - SIGNOFF PASS
     - OPEN: 27 checks pass, ``mutants`` listed (tool row)
     - lane PASS (27 checks), top level PASS (29; ``lock``, ``levels``, ``goals``)
   * - Core and AXI clocks, every mode and corner
     - met
     - +12.3 ps (functional, SS); shift +2.84 ns
     - lane +14.8 ps, top level +24.5 ps (functional, SS); shift +3.89 ns and +2.21 ns
   * - Hold
     - met at every corner
     - +7.2 ps (FF)
     - lane +9.7 ps, top level +11.8 ps (FF)
   * - Lane throughput, verdict latency
     - at least 92.9%, at most 320 cycles
     - 93.84%, 302 cycles
     - 94.70%, 302 cycles
   * - Cells: planned 80,000 (LANES from 2 to 4); top level at most 31,000
     - nearest with LANES; ceiling
     - 87,079 synthesized
     - 113,350 at all levels (24,396 synthesized in a lane, 15,847 in the top level, 15,818 of them logic)
   * - Die area
     - at most 34,476 um2; at most 42,957 um2
     - 34,475.8 um2 (444.9 x 77.5 um)
     - 42,956.2 um2 (497.2 x 86.4 um)
   * - Static IR drop
     - at most 3%; each level's share at most 1.5%, at a lane's cells at most 3%
     - 1.33%
     - lane 0.59%, top level 1.04%; at a lane's cells 1.00% (own check)
   * - Power at SS on the workload
     - reported
     - 127.2 mW
     - 153.3 mW, 25.3 mW in each lane
   * - Coverage, mutants
     - 90%; 85% and 70%
     - 99.6% and 98.9%; 96.7% and 65% (13 of 20, open)
     - 99.77% and 99.05%; 93.3% and 70%
   * - SLVT share of all cells
     - at most 32%
     - 0% of 97,000 cells (own check)
     - 0% of 127,262 cells, each lane counted four times (own check)
   * - Scan, reset, floorplan, equivalence, views (own checks)
     - pass
     - 64 chains of 211 to 232 flip-flops; no unknown control output after reset; floorplan; equal to the RTL; 454 pins
     - 64 chains of 278 to 318; reset; both floorplans; both levels equal to their RTL; hand-off views (34 files, supply pins on M8 and M9)
   * - Lane port budgets, flat timing (own checks)
     - every pin within budget; flat timing within 5 ps
     - -
     - budgets pass at SS and FF (scan inputs up to 445.7 of 590 ps, scan outputs 528.7 of 660); flat timing passes in both modes at SS and FF
   * - Global-route capacitance within 10% of extracted
     - 90% of nets over 20 um
     - 65.7% of 6,954 (open)
     - lane 72.1% of 1,137, top level 56.8% of 4,398 (open)
   * - Global-route WNS within 25 ps of signed-off WNS
     - 25 ps for each clock
     - ``clk`` 19.5 ps (-7.2 against +12.3), ``aclk`` 23.3 ps
     - lane 15.1 ps; top level ``clk`` 1.2 ps, ``aclk`` 17.0 ps

Open for releases 1.2 and 2.1, each listed in ``signoff/pending``: the control mutants of the
three-lane configuration (13 of 20, bar 14), where the seventh survivor changes no output and the
project's own proof shows it (the sign-off command leaves it undecided, so the row is a tool row);
and the global-route capacitance correlation at all three levels. The requirements' hand-over
condition, both correlation targets met in one signed-off run, is therefore unmet, as for every
earlier release.

Release 2.0: the four-lane derivative
-------------------------------------

Release 2.0 is the four-lane derivative ``hurley_sova_x4`` at commit 13c5559. It has
release 1.1's function with four lanes, so it verifies the 32 tracks at the top tape speed of
130 Mb/s with the planned 25 SRAMs. Four lanes come to about 113,000 cells, more than the sign-off
command takes in one level, so the lane ``sova_lane`` is hardened once and placed four times by the
top level (plan, section "Four-lane derivative"). Its sources are a copy of release 1.1's with
``x4/1_lanes.patch`` applied (``make x4-src``): ``LANES = 4``, the lane's scan ports, a register at each
end of every lane chain, the lane's reset register and the reset bypass built from library cells,
each with its reason from a report in ``runs/x4_first_full_pass.rst``. The derivative's RTL is
frozen at a92d7f2, the sources of its first full pass. ``make lane-final lane-views`` builds the
lane and its views, ``make x4-final`` the top level, ``make x4-views`` the hand-off views of the
whole block (``doc/integration.rst``, section "Four-lane derivative, release 2.0"), and
``signoff/sova_lane.toml`` and ``signoff/hurley_sova_x4.toml`` sign them off against the locked
limits, which hold the top level's outline goal and its cell ceiling of 31,000.

The figures below come from run MS4: one ``make signoff THREADS=8`` from a clean checkout of
d8f599d with an empty build folder and an empty HOME, beside the specification's lock, with
``--record`` on the lane's and the top level's runs (9,082 s). It signed off all four configurations: release 1.0 (SIGNOFF PASS, 29 checks, ``lock``
and ``record`` among them), release 1.1 (30), the lane (27, ``record`` written) and the top level
(29, ``record`` written), and every own check on both releases passed. Of the own checks across
the derivative's levels nine passed, the hand-off views' check among them; the correlation check
failed only because the top level's WNS row, now met, was still listed in ``signoff/pending``, so
``make signoff`` exited with 2. The row left the list in 13c5559, and the correlation check on
MS4's build then passed (X9). Run MS5, a repeat of ``make signoff`` from a clean checkout of 13c5559, lost release 1.0's
sign-off run, which the kernel killed when memory ran out while a CI run shared the machine
(that CI run was then stopped); what MS5 gave after that is in ``runs/release_2_0.rst``. The release
runs MS4R on MS4's build (``signoff run --release`` on the lane's and then the top level's
configuration) ended in SIGNOFF PASS with 28 and 30 checks, ``lock`` and ``record`` judged in
both, and ``make x4-views x4-check-views`` on the same build at 13c5559 wrote the 34 hand-off files
from those runs and passed the views check (V1). After d8f599d, ecfdc4b adds each level's constraints as
sign-off read them at each corner to the hand-off folder and 13c5559 takes the met WNS row off
the pending list; the other commits change records and documents only, and no layout input.
Timing, power and IR rest on the SRAMs' typical-only views and are estimates.

.. list-table::
   :header-rows: 1

   * - Target
     - Required
     - Measured
     - Run, commit
   * - Sign-off of each level
     - SIGNOFF PASS
     - lane PASS (27 checks, ``record`` written), top level PASS (29 checks, ``record`` written; ``lock``, ``levels`` and ``goals`` among them)
     - MS4, d8f599d
   * - Release bars of each level
     - SIGNOFF PASS with ``--release``, ``lock`` and ``record`` judged
     - lane SIGNOFF PASS (28 checks, ``lock`` and ``record`` among them), top level SIGNOFF PASS (30, ``lock``, ``record``, ``levels`` and ``goals`` among them)
     - MS4R, d8f599d
   * - Core and AXI clocks, every mode and corner
     - met
     - lane +14.8 ps, top level +33.1 ps (functional, SS; SS, TT and FF with the lane's three models); shift +3.89 ns and +2.59 ns
     - MS4, d8f599d
   * - Hold
     - met at every corner
     - lane +9.7 ps, top level +10.6 ps (FF)
     - MS4, d8f599d
   * - Lane throughput, verdict latency
     - at least 92.9%, at most 320 cycles
     - 94.70%, 302 cycles
     - MS4, d8f599d
   * - Cells: planned 80,000 (LANES from 2 to 4); top level at most 31,000
     - nearest with LANES; ceiling
     - 112,927 at all levels by the sign-off command's count (24,396 synthesized in a lane, 15,424 in the top level, 15,395 of them logic)
     - MS4, d8f599d
   * - Die area, from the first synthesis at 62% and 6:1
     - at most 42,957 um2 (locked goal)
     - 42,956.2 um2 (497.178 x 86.400 um)
     - MS4, d8f599d
   * - Static IR drop, each level's share
     - at most 1.5% each
     - lane 0.59%, top level 0.86%
     - MS4, d8f599d
   * - Static IR drop at a lane's cells, the top level's drop at the lane's pins plus the lane's own
     - at most 3%
     - 1.00% (VSS: 2.6 mV plus 3.72 mV), 0.66% on VDD; 2.00% of the 3% left to the chip
     - MS4 (own check), d8f599d
   * - Power at SS on the workload
     - reported
     - 153.1 mW, 25.3 mW in each lane
     - MS4, d8f599d
   * - Coverage, mutants (top level's configuration)
     - 90%; 85% and 70%
     - 99.76% and 99.00%; 93.3% (28 of 30) and 70% (14 of 20), the second testbench counted
     - MS4, d8f599d
   * - SLVT share of all cells
     - at most 32%
     - 0% of 126,956 cells, each lane counted four times
     - MS4 (own check), d8f599d
   * - Scan, reset, floorplan, equivalence (own checks)
     - pass
     - 64 chains of 272 to 318 flip-flops shift through the linked netlists; no unknown control output after reset; both floorplans; both levels equal to their RTL
     - MS4 (own checks), d8f599d
   * - Lane port budgets against the top level
     - every pin at SS and FF
     - every pin within its group's budget at SS and FF (at SS: scan inputs 460.9 of 590 ps, scan outputs 508.1 of 660, credits 319.4 of 490, decision outputs' hold side -26.4 of -50)
     - MS4 (own check), d8f599d
   * - Flat timing across the levels
     - agrees with the levels' sign-off within 5 ps; port-register skew at most 44.6 ps
     - both modes agree at SS and FF (worst 1.3 ps) and meet; port-register skew 14.3 ps (SS) and 9.4 ps (FF)
     - MS4 (own check), d8f599d
   * - Hand-off views of the whole block
     - pins as the top level's DEF, size the die, every model's ports the top level's
     - pass: 454 pins with the DEF's shapes, supply pins on M8 and M9, models at SS, TT and FF
     - MS4 (own check), d8f599d; V1, 13c5559
   * - Global-route capacitance within 10% of extracted
     - 90% of nets over 20 um
     - lane 72.1% of 1,137 nets, top level 60.3% of 4,310, each on its own fitted layer values and model (open)
     - MS4 (own check), d8f599d
   * - Global-route WNS within 25 ps of signed-off WNS
     - 25 ps for each clock
     - lane ``clk`` 15.1 ps; top level ``clk`` 10.9 ps (+44.0 against +33.1 ps), ``aclk`` 2.3 ps
     - MS4 (own check), d8f599d; X9, 13c5559

The closure changed the derivative's layout flow, not its RTL: the lane's port budgets by pin
group, derived from the top level's layouts, with the top level's layout timed against them
(``runs/x4_budgets.rst``); the lane's views written with its on-chip variation
(``runs/x4_flat_timing.rst``); the lanes' clock lead derived from the lane's views and set per lane
on the routed layout (``runs/x4_clock_lead.rst``); each level's own layer values and capacitance
model, and a second setup repair at the top level's global route after its hold cells
(``runs/x4_correlation.rst``); and a second testbench of the top level for the one mutant that
lacked a test (``runs/x4_mutants.rst``). The release record is ``runs/release_2_0.rst``.

Open for release 2.0: the global-route capacitance correlation at both levels (lane 72.1%, top
level 60.3%, target 90%; both listed in ``signoff/pending``). Both WNS targets are met. The
requirements' hand-over condition, both correlation targets met in one signed-off run, is
therefore unmet for release 2.0, as for releases 1.0 and 1.1.

Release 1.1
-----------

Release 1.1 adds first_error (verdict bits 52:43, the lowest bit index whose decision differs from
the reference) and changes nothing else at the ports. It is release 1.0's routed layout with the
new logic placed, routed and signed off as an ECO (record ``runs/eco_first_error.rst``): the RTL,
model and bench changes are patches in ``eco/`` that make applies to a copy of the sources, and
``signoff/hurley_sova_eco.toml`` signs it off with the same locked limits, a ``[frozen]`` table that
starts from release 1.0's layout and the ECO's own bounds as goals, written before the run from
the patch script's estimate. Release 1.1 is commit 5f67b0a. Its figures come from run W7, a
``make signoff`` from a clean checkout of 3d32774 beside the specification's lock, which signed off
both configurations (W7 for the ECO, W7B for release 1.0 on the same build) and ran the own checks
on both netlists, and from the release run W7R on the same build (SIGNOFF PASS, 30 checks, ``lock``
and ``record`` among them). The commits after 3d32774 change records and documents only.

.. list-table::
   :header-rows: 1

   * - Target
     - Required
     - Measured
     - Run, commit
   * - Setup, every mode and corner
     - at least +9.2 ps (release 1.0's +14.2 ps less 5 ps)
     - +20.6 ps (functional, SS, ``vrd_ready`` to ``out_data[10]``); the new logic +21.0 ps
     - W7, 3d32774
   * - Hold, every mode and corner
     - at least +4.2 ps (release 1.0's +9.2 ps less 5 ps)
     - +10.2 ps (FF)
     - W7, 3d32774
   * - Cells added
     - at most 650
     - 568 (177 scan flops, 382 gates, 3 port buffers, 6 of repair)
     - W7, 3d32774
   * - Cells moved
     - none
     - 0 (6 cells of release 1.0 on the ``vrd_ready`` path resized in place)
     - W7, 3d32774
   * - Nets routed again
     - at most 1,100
     - 996
     - W7, 3d32774
   * - Frozen: ports, pins, pin order, outline, placement, clock tree
     - unchanged but for the listed new flops
     - pass; the 177 new flops are the clock tree's only change
     - W7, 3d32774
   * - Longest scan chain
     - at most 239 (228 plus 5%)
     - 239, all 64 chains shift
     - W7 (own check), 3d32774
   * - Lane throughput, verdict latency
     - at least 92.9%, at most 320 cycles
     - 93.84%, 302 cycles
     - W7, 3d32774
   * - Abstract pins
     - release 1.0's
     - equal (456 pins and the size)
     - W7 (own check), 3d32774
   * - Static IR drop, power
     - at most 3%, reported
     - VDD 1.04%, VSS 1.18%, 126.8 mW at SS
     - W7, 3d32774
   * - Mutants caught, all and control
     - 85% and 70%
     - 96.7% (29 of 30) and 70% (14 of 20)
     - W7, 3d32774

The other targets of release 1.0 below hold for release 1.1. Die area, throughput, latency,
coverage (99.6% and 98.8%) and the SLVT share (0%) are unchanged. The patched RTL synthesizes to
86,178 cells, which is the ECO's reference for equivalence; the layout carries release 1.0's
cells and the 568 added. Cell area grew by 0.75% to 12,760 um2 and wire by 2.6% to 541,633 um.
``runs/signoff.csv`` holds a row set for each configuration (``hurley_sova`` from W5 and W7B,
``hurley_sova-eco`` from W7), so the record check holds both releases' figures. The capacitance
correlation is not run on release 1.1: the ECO does not redo the global route, so the
correlation check runs on release 1.0's layout, and its pending row stands for that
configuration.

Release 1.0
-----------

Release 1.0 is commit 00aeea8. Its figures come from run W5, a ``make signoff`` from a clean
checkout of that commit (record ``runs/release_1_0.rst``), which ended in SIGNOFF PASS with the
project's own checks passing. Release 1.0 still stands: run W6, a ``make signoff`` from a clean
checkout of cfe284e placed beside the specification's lock, rebuilt the same netlist and the same
routed layout byte for byte, passed with the ``lock`` check judged, and gave the same figures.
Timing, power and IR figures rest on the SRAMs' typical-only views and are estimates.

.. list-table::
   :header-rows: 1

   * - Target
     - Required
     - Measured
     - Run, commit
   * - Core and AXI clocks at SS, both modes
     - 892.8 ps and 1,785.6 ps met
     - setup +14.2 ps in the functional mode, +3.18 ns in shift; every corner and mode passes
     - W5, 00aeea8
   * - Hold after the clock tree
     - met at every corner
     - +9.2 ps (FF)
     - W5, 00aeea8
   * - Lane throughput (workload run)
     - at least 92.9%
     - 93.84%
     - W5, 00aeea8
   * - Verdict latency (latency run)
     - at most 320 cycles
     - 302 cycles
     - W5, 00aeea8
   * - Cells, planned 80,000 (LANES from 2 to 4)
     - nearest with LANES
     - 85,242 synthesized with LANES = 3
     - W5, 00aeea8
   * - Die area, outline frozen at RTL freeze
     - at most 34,476 um2
     - 34,475.8 um2 (444.9 x 77.5 um)
     - W5, 00aeea8
   * - Utilization, 6:1 outline
     - 62% at RTL freeze
     - 63.1% placed, 64.4% routed
     - W5, 00aeea8
   * - SLVT share of cells
     - at most 32%
     - 0%
     - W5 (own check), 00aeea8
   * - Static IR drop per rail
     - at most 3%
     - VDD 0.84%, VSS 1.15%, fed at the 44 M9 pins of each rail
     - W5, 00aeea8
   * - DRC
     - no class beyond a stock block's
     - 0 judged markers
     - W5, 00aeea8
   * - Power on the workload run
     - reported
     - 126.5 mW at SS
     - W5, 00aeea8
   * - Coverage, lines and branches
     - at least 90%
     - 99.6% and 98.8%
     - W5, 00aeea8
   * - Mutants caught, all and control
     - 85% and 70%
     - 96.7% (29 of 30) and 70% (14 of 20)
     - W5, 00aeea8
   * - Global-route capacitance within 10% of extracted
     - 90% of nets over 20 um
     - 65.7% of 6,919 nets, clock nets included, against the sign-off command's extraction (open); a trial layout with a spacing rule on the long nets reached 67.7% in-sample (D3, f9e7ce2, not kept)
     - W5, 00aeea8; W6, cfe284e
   * - Global-route WNS within 25 ps of signed-off WNS
     - 25 ps for each clock
     - ``clk`` 0.1 ps (+14.3 against +14.2 ps), ``aclk`` 4.0 ps (+136.4 against +140.4 ps)
     - W5, 00aeea8
   * - ACS recursion and traceback step
     - one cycle each
     - worst ACS loop path (path metric to path metric, lane 2) +41.0 ps; traceback step from the survivor bank's read data to the trace state +121.2 ps, into the trackers +102.5 ps
     - W5, 00aeea8

