# Hurley-SOVA

Hurley-SOVA is the write-verify detector of an enterprise tape controller. It detects the
read-back of 32 freshly written tracks with pattern-dependent noise-predictive soft-output Viterbi
lanes, compares the decisions with the written bits, and returns one 64-bit verdict per 1,024-bit
segment (bit errors, low-margin bits, longest burst, and from release 1.1 the first bad bit). The
block is one flat level on ASAP7 with
three detector lanes, a dispatcher, a reference buffer, a grader and an AXI4-Lite register file:
85,242 synthesized cells and 21 SRAMs in a 444.9 x 77.5 um strip, closed at 1.12 GHz at SS,
0.63 V, 100 C. Three lanes verify the 32 tracks at three quarters of the top tape speed. Because
the block is one level, its own timing is the flat timing. Release 1.1 adds the verdict's
first_error field as a functional ECO on release 1.0's routed layout (568 cells added, none
moved). The four-lane derivative `hurley_sova_x4`, with release 1.1's function at the top tape
speed, is built in two levels from the same repository, signed off at both levels from a clean
checkout (run MS4) and released as 2.0 with hand-off views of the whole block; its capacitance
correlation is still open.

![Placed layout: lane 0, lane 1, the hub with the reference banks and the coefficient table, lane 2](runs/placed.png)

## Targets and results

### Release 2.0: the four-lane derivative

Release 2.0 is the four-lane derivative `hurley_sova_x4` at commit 13c5559. It has
release 1.1's function with four lanes, so it verifies the 32 tracks at the top tape speed of
130 Mb/s with the planned 25 SRAMs. Four lanes come to about 113,000 cells, more than the sign-off
command takes in one level, so the lane `sova_lane` is hardened once and placed four times by the
top level (plan, section "Four-lane derivative"). Its sources are a copy of release 1.1's with
`x4/1_lanes.patch` applied (`make x4-src`): `LANES = 4`, the lane's scan ports, a register at each
end of every lane chain, the lane's reset register and the reset bypass built from library cells,
each with its reason from a report in `runs/x4_first_full_pass.rst`. The derivative's RTL is
frozen at a92d7f2, the sources of its first full pass. `make lane-final lane-views` builds the
lane and its views, `make x4-final` the top level, `make x4-views` the hand-off views of the
whole block (`doc/integration.rst`, section "Four-lane derivative, release 2.0"), and
`signoff/sova_lane.toml` and `signoff/hurley_sova_x4.toml` sign them off against the locked
limits, which hold the top level's outline goal and its cell ceiling of 31,000.

![Routed four-lane top level: west column, lanes 0 and 1, the hub, lanes 2 and 3 mirrored, the channel along the north edge](runs/x4_routed.png)

The figures below come from run MS4: one `make signoff THREADS=8` from a clean checkout of
d8f599d with an empty build folder and an empty HOME, beside the specification's lock, with
`--record` on the lane's and the top level's runs (9,082 s). It signed off all four configurations: release 1.0 (SIGNOFF PASS, 29 checks, `lock`
and `record` among them), release 1.1 (30), the lane (27, `record` written) and the top level
(29, `record` written), and every own check on both releases passed. Of the own checks across
the derivative's levels nine passed, the hand-off views' check among them; the correlation check
failed only because the top level's WNS row, now met, was still listed in `signoff/pending`, so
`make signoff` exited with 2. The row left the list in 13c5559, and the correlation check on
MS4's build then passed (X9). Run MS5, a repeat of `make signoff` from a clean checkout of 13c5559, lost release 1.0's
sign-off run, which the kernel killed when memory ran out while a CI run shared the machine
(that CI run was then stopped); what MS5 gave after that is in `runs/release_2_0.rst`. The release
runs MS4R on MS4's build (`signoff run --release` on the lane's and then the top level's
configuration) ended in SIGNOFF PASS with 28 and 30 checks, `lock` and `record` judged in
both, and `make x4-views x4-check-views` on the same build at 13c5559 wrote the 34 hand-off files
from those runs and passed the views check (V1). After d8f599d, ecfdc4b adds each level's constraints as
sign-off read them at each corner to the hand-off folder and 13c5559 takes the met WNS row off
the pending list; the other commits change records and documents only, and no layout input.
Timing, power and IR rest on the SRAMs' typical-only views and are estimates.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Sign-off of each level | SIGNOFF PASS | lane PASS (27 checks, `record` written), top level PASS (29 checks, `record` written; `lock`, `levels` and `goals` among them) | MS4, d8f599d |
| Release bars of each level | SIGNOFF PASS with `--release`, `lock` and `record` judged | lane SIGNOFF PASS (28 checks, `lock` and `record` among them), top level SIGNOFF PASS (30, `lock`, `record`, `levels` and `goals` among them) | MS4R, d8f599d |
| Core and AXI clocks, every mode and corner | met | lane +14.8 ps, top level +33.1 ps (functional, SS; SS, TT and FF with the lane's three models); shift +3.89 ns and +2.59 ns | MS4, d8f599d |
| Hold | met at every corner | lane +9.7 ps, top level +10.6 ps (FF) | MS4, d8f599d |
| Lane throughput, verdict latency | at least 92.9%, at most 320 cycles | 94.70%, 302 cycles | MS4, d8f599d |
| Cells: planned 80,000 (LANES from 2 to 4); top level at most 31,000 | nearest with LANES; ceiling | 112,927 at all levels by the sign-off command's count (24,396 synthesized in a lane, 15,424 in the top level, 15,395 of them logic) | MS4, d8f599d |
| Die area, from the first synthesis at 62% and 6:1 | at most 42,957 um2 (locked goal) | 42,956.2 um2 (497.178 x 86.400 um) | MS4, d8f599d |
| Static IR drop, each level's share | at most 1.5% each | lane 0.59%, top level 0.86% | MS4, d8f599d |
| Static IR drop at a lane's cells, the top level's drop at the lane's pins plus the lane's own | at most 3% | 1.00% (VSS: 2.6 mV plus 3.72 mV), 0.66% on VDD; 2.00% of the 3% left to the chip | MS4 (own check), d8f599d |
| Power at SS on the workload | reported | 153.1 mW, 25.3 mW in each lane | MS4, d8f599d |
| Coverage, mutants (top level's configuration) | 90%; 85% and 70% | 99.76% and 99.00%; 93.3% (28 of 30) and 70% (14 of 20), the second testbench counted | MS4, d8f599d |
| SLVT share of all cells | at most 32% | 0% of 126,956 cells, each lane counted four times | MS4 (own check), d8f599d |
| Scan, reset, floorplan, equivalence (own checks) | pass | 64 chains of 272 to 318 flip-flops shift through the linked netlists; no unknown control output after reset; both floorplans; both levels equal to their RTL | MS4 (own checks), d8f599d |
| Lane port budgets against the top level | every pin at SS and FF | every pin within its group's budget at SS and FF (at SS: scan inputs 460.9 of 590 ps, scan outputs 508.1 of 660, credits 319.4 of 490, decision outputs' hold side -26.4 of -50) | MS4 (own check), d8f599d |
| Flat timing across the levels | agrees with the levels' sign-off within 5 ps; port-register skew at most 44.6 ps | both modes agree at SS and FF (worst 1.3 ps) and meet; port-register skew 14.3 ps (SS) and 9.4 ps (FF) | MS4 (own check), d8f599d |
| Hand-off views of the whole block | pins as the top level's DEF, size the die, every model's ports the top level's | pass: 454 pins with the DEF's shapes, supply pins on M8 and M9, models at SS, TT and FF | MS4 (own check), d8f599d; V1, 13c5559 |
| Global-route capacitance within 10% of extracted | 90% of nets over 20 um | lane 72.1% of 1,137 nets, top level 60.3% of 4,310, each on its own fitted layer values and model (open) | MS4 (own check), d8f599d |
| Global-route WNS within 25 ps of signed-off WNS | 25 ps for each clock | lane `clk` 15.1 ps; top level `clk` 10.9 ps (+44.0 against +33.1 ps), `aclk` 2.3 ps | MS4 (own check), d8f599d; X9, 13c5559 |

The closure changed the derivative's layout flow, not its RTL: the lane's port budgets by pin
group, derived from the top level's layouts, with the top level's layout timed against them
(`runs/x4_budgets.rst`); the lane's views written with its on-chip variation
(`runs/x4_flat_timing.rst`); the lanes' clock lead derived from the lane's views and set per lane
on the routed layout (`runs/x4_clock_lead.rst`); each level's own layer values and capacitance
model, and a second setup repair at the top level's global route after its hold cells
(`runs/x4_correlation.rst`); and a second testbench of the top level for the one mutant that
lacked a test (`runs/x4_mutants.rst`). The release record is `runs/release_2_0.rst`.

Open for release 2.0: the global-route capacitance correlation at both levels (lane 72.1%, top
level 60.3%, target 90%; both listed in `signoff/pending`). Both WNS targets are met. The
requirements' hand-over condition, both correlation targets met in one signed-off run, is
therefore unmet for release 2.0, as for releases 1.0 and 1.1.

### Release 1.1

Release 1.1 adds first_error (verdict bits 52:43, the lowest bit index whose decision differs from
the reference) and changes nothing else at the ports. It is release 1.0's routed layout with the
new logic placed, routed and signed off as an ECO (record `runs/eco_first_error.rst`): the RTL,
model and bench changes are patches in `eco/` that make applies to a copy of the sources, and
`signoff/hurley_sova_eco.toml` signs it off with the same locked limits, a `[frozen]` table that
starts from release 1.0's layout and the ECO's own bounds as goals, written before the run from
the patch script's estimate. Release 1.1 is commit 5f67b0a. Its figures come from run W7, a
`make signoff` from a clean checkout of 3d32774 beside the specification's lock, which signed off
both configurations (W7 for the ECO, W7B for release 1.0 on the same build) and ran the own checks
on both netlists, and from the release run W7R on the same build (SIGNOFF PASS, 30 checks, `lock`
and `record` among them). The commits after 3d32774 change records and documents only.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Setup, every mode and corner | at least +9.2 ps (release 1.0's +14.2 ps less 5 ps) | +20.6 ps (functional, SS, `vrd_ready` to `out_data[10]`); the new logic +21.0 ps | W7, 3d32774 |
| Hold, every mode and corner | at least +4.2 ps (release 1.0's +9.2 ps less 5 ps) | +10.2 ps (FF) | W7, 3d32774 |
| Cells added | at most 650 | 568 (177 scan flops, 382 gates, 3 port buffers, 6 of repair) | W7, 3d32774 |
| Cells moved | none | 0 (6 cells of release 1.0 on the `vrd_ready` path resized in place) | W7, 3d32774 |
| Nets routed again | at most 1,100 | 996 | W7, 3d32774 |
| Frozen: ports, pins, pin order, outline, placement, clock tree | unchanged but for the listed new flops | pass; the 177 new flops are the clock tree's only change | W7, 3d32774 |
| Longest scan chain | at most 239 (228 plus 5%) | 239, all 64 chains shift | W7 (own check), 3d32774 |
| Lane throughput, verdict latency | at least 92.9%, at most 320 cycles | 93.84%, 302 cycles | W7, 3d32774 |
| Abstract pins | release 1.0's | equal (456 pins and the size) | W7 (own check), 3d32774 |
| Static IR drop, power | at most 3%, reported | VDD 1.04%, VSS 1.18%, 126.8 mW at SS | W7, 3d32774 |
| Mutants caught, all and control | 85% and 70% | 96.7% (29 of 30) and 70% (14 of 20) | W7, 3d32774 |

The other targets of release 1.0 below hold for release 1.1. Die area, throughput, latency,
coverage (99.6% and 98.8%) and the SLVT share (0%) are unchanged. The patched RTL synthesizes to
86,178 cells, which is the ECO's reference for equivalence; the layout carries release 1.0's
cells and the 568 added. Cell area grew by 0.75% to 12,760 um2 and wire by 2.6% to 541,633 um.
`runs/signoff.csv` holds a row set for each configuration (`hurley_sova` from W5 and W7B,
`hurley_sova-eco` from W7), so the record check holds both releases' figures. The capacitance
correlation is not run on release 1.1: the ECO does not redo the global route, so the
correlation check runs on release 1.0's layout, and its pending row stands for that
configuration.

### Release 1.0

Release 1.0 is commit 00aeea8. Its figures come from run W5, a `make signoff` from a clean
checkout of that commit (record `runs/release_1_0.rst`), which ended in SIGNOFF PASS with the
project's own checks passing. Release 1.0 still stands: run W6, a `make signoff` from a clean
checkout of cfe284e placed beside the specification's lock, rebuilt the same netlist and the same
routed layout byte for byte, passed with the `lock` check judged, and gave the same figures.
Timing, power and IR figures rest on the SRAMs' typical-only views and are estimates.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Core and AXI clocks at SS, both modes | 892.8 ps and 1,785.6 ps met | setup +14.2 ps in the functional mode, +3.18 ns in shift; every corner and mode passes | W5, 00aeea8 |
| Hold after the clock tree | met at every corner | +9.2 ps (FF) | W5, 00aeea8 |
| Lane throughput (workload run) | at least 92.9% | 93.84% | W5, 00aeea8 |
| Verdict latency (latency run) | at most 320 cycles | 302 cycles | W5, 00aeea8 |
| Cells, planned 80,000 (LANES from 2 to 4) | nearest with LANES | 85,242 synthesized with LANES = 3 | W5, 00aeea8 |
| Die area, outline frozen at RTL freeze | at most 34,476 um2 | 34,475.8 um2 (444.9 x 77.5 um) | W5, 00aeea8 |
| Utilization, 6:1 outline | 62% at RTL freeze | 63.1% placed, 64.4% routed | W5, 00aeea8 |
| SLVT share of cells | at most 32% | 0% | W5 (own check), 00aeea8 |
| Static IR drop per rail | at most 3% | VDD 0.84%, VSS 1.15%, fed at the 44 M9 pins of each rail | W5, 00aeea8 |
| DRC | no class beyond a stock block's | 0 judged markers | W5, 00aeea8 |
| Power on the workload run | reported | 126.5 mW at SS | W5, 00aeea8 |
| Coverage, lines and branches | at least 90% | 99.6% and 98.8% | W5, 00aeea8 |
| Mutants caught, all and control | 85% and 70% | 96.7% (29 of 30) and 70% (14 of 20) | W5, 00aeea8 |
| Global-route capacitance within 10% of extracted | 90% of nets over 20 um | 65.7% of 6,919 nets, clock nets included, against the sign-off command's extraction (open); a trial layout with a spacing rule on the long nets reached 67.7% in-sample (D3, f9e7ce2, not kept) | W5, 00aeea8; W6, cfe284e |
| Global-route WNS within 25 ps of signed-off WNS | 25 ps for each clock | `clk` 0.1 ps (+14.3 against +14.2 ps), `aclk` 4.0 ps (+136.4 against +140.4 ps) | W5, 00aeea8 |
| ACS recursion and traceback step | one cycle each | worst ACS loop path (path metric to path metric, lane 2) +41.0 ps; traceback step from the survivor bank's read data to the trace state +121.2 ps, into the trackers +102.5 ps | W5, 00aeea8 |

## What is closed and what is open

Closed: the specification, the interface and the review table (`doc/`); the bit-exact reference
model and its bench data; the RTL with three lanes, frozen at 121bef1 with one later change for
review row C7 (bbb4259); the self-checking testbench, whose seed drives the port timing of every
run; the constraints of both modes; synthesis, floorplan, power grid, scan, placement, clock trees,
routing, the ECO stage (setup and hold judged at both corners) and the GDS; the hand-off views and the integration notes
(`doc/integration.rst`). Run W5 passes every check of the sign-off command that applies,
among them bench and gate-level simulation, coverage, mutants, equivalence, the rtl proof
(without a retimed entry, since synthesis now names the registers as the RTL does), crossings,
slack in both modes at SS, TT and FF, clocks, electrical, LVS, routing, DRC, power, IR drop and
the die-area goal. The project's own checks pass on the final netlist: scan shift through all 64
chains, no unknown control output after reset, SLVT share, the floorplan check, the hand-off
views, the equivalence proof against the RTL and the correlation check.

Closed for release 1.1: the first_error field in the specification and interface, the RTL, model
and bench patches (`eco/`), the functional ECO on the routed layout (`flow/eco_patch.py`,
`flow/functional_eco.tcl`) and its own sign-off configuration. Run W7 passes every check of the
sign-off command on the ECO's configuration, `frozen` and the ECO's goals among them, and the
own checks pass on the ECO's netlist: floorplan, scan shift through all 64 chains, reset, SLVT,
the hand-off views with release 1.0's abstract pins, and equivalence in two proofs (netlist
against the patched RTL's synthesis, and that synthesis against the patched RTL).

Closed for the four-lane derivative (release 2.0): its sources (`x4/`, RTL frozen at a92d7f2),
the two levels' layout flows to GDS, the lane's views at SS, TT and FF written with its on-chip
variation, the lane's port budgets by pin group with the top level's layout held to them, the
lanes' clock lead derived from the lane's views, each level's own layer values and capacitance
model, the second setup repair at the top level's global route, both sign-off configurations
with the locked outline and cell ceiling, the hand-off views of the whole block (`make x4-views`:
GDS with the lanes merged, abstract with supply pins on M8 and M9, Liberty at SS, TT and FF,
both levels' netlists, parasitics and constraints) and the derivative's integration notes, and
run MS4 (SIGNOFF PASS for all four configurations from a clean checkout) with its release runs
MS4R. The own checks across the levels, each shown failing on a damaged input
(`tests/x4_*_fails.sh`), pass on MS4's layouts: flat timing in both modes at SS and FF, the
lane's budgets, scan shift through all 64 chains, reset, SLVT share, the IR drop across the
levels, both floorplans, the equivalence of both levels, the hand-off views and, with the WNS row
off the list (X9), the correlation check, which passes with the capacitance rows listed. The top
level's nine surviving mutants are traced, and a second testbench catches the one that lacked a
test. Review rows D1 to D5 pass.

Open, listed in `signoff/pending` with its figure:

| Row | Figure | Cause |
|---|---|---|
| `sova_lane.correlation_capacitance`, `hurley_sova_x4.correlation_capacitance` | 72.1% of the lane's 1,137 and 60.3% of the top level's 4,310 nets over 20 um within 10% (MS4) | Each level has its own fitted layer values and model (67.2% and 58.4% on release 1.0's). The misses are release 1.0's: the neighbours that the detailed route sets, worst in the lane's bank group and along the top level's channel edges. A blockage over the channel's edges gained about two points for 26 router violations and was not kept (`runs/x4_correlation.rst`). Both WNS targets are met (lane 15.1 ps, top level 10.9 ps apart). The hand-over condition, both correlation targets met in one signed-off run, is therefore unmet for release 2.0, as for release 1.0. |
| `correlation_capacitance` | 65.7% of the 6,919 nets over 20 um within 10% of the sign-off command's extraction, against 90% (W5 and W6; 64.8% of the signal nets) | The estimate is rescaled net by net by a model of the router's demand around each route and the wiring at the pins. Four attempts of different kinds are in `runs/correlation.rst`. The fourth kept the next track free beside every long net (trial D3): a net's capacitance then followed its routed wire (92.0% within 10% of a fit to the routed lengths), but the global route foresees each net's routed lengths and layers no better than before (41.1%), so the refitted model reached only 67.7%, and the rule cost 21 ps of setup and was taken out. What is left is the detailed route's departure from each net's global route. |

The sign-off command's release run on the same build (`signoff run --release`, W5R) ended in
SIGNOFF PASS with 28 checks, its `record` check among them (the figures match `runs/signoff.csv`).
Its clone had no specification lock beside it, so `lock` was not judged there. The release run on
W6's build (W6R), made beside the lock, ended in SIGNOFF PASS with 29 checks, `lock` and `record`
among them.
The release bars judge only the command's own checks, so the open capacitance row above does not
stop them. The requirements' hand-over asks for both correlation targets met in one signed-off
run, and that is not yet the case.

The setup margin of `clk` fell from +30.8 ps (W4) to +14.2 ps (W5) when synthesis began naming
the registers as the RTL does. Runs N0 to N2 (`runs/synthesis_naming.rst`) lay out the netlists
before and after with four placement seeds each: the old one gives +4.2 to +24.3 ps at global
route and the new one +9.9 to +36.9 ps, so the fall is a draw of synthesis and placement, not a
cost of the names. A setup repair aimed 30 ps past the clock gained on three seeds but lost 40 ps
on the fourth, and was not adopted.

Also open, and not a pending row: the abstract LEF of releases 1.0 and 1.1 blocks M9 over the
whole die, its 44 M9 pin shapes of each rail included (the views check with its supply-layer
test, run by hand on MS4's release build, finds all 88 under the blockage). Both releases keep
building byte for byte, so the abstract stays as it is and the integration notes say so; the
derivative's abstract leaves a gap around each supply strap. The IR figure feeds each rail at its 44 M9 pin shapes, which is
the block's own share of the drop. The chip's bump pitch is not fixed yet, so no run with the bumps
as sources has been made. The seven mutants that survived in W3 are traced in
`runs/signoff_third_whole.rst`, with the testbench's known gaps; W5 leaves the same counts.

## Building and testing

The test command, which CI runs on a clean checkout, is:

    make ci

It runs the model's self-checks; the testbench's runs, with the extra seeds of the port-stress
runs; the sign-off command's `lock`, `design`, `bench`, `coverage` and `mutants` checks;
synthesis, the layout to the routed design, the ECO stage and GDS; placed timing, the floorplan
and scan check and the early sign-off run; the sign-off command's `macros`, `grid`, `routing` and
`slack` checks on the final design and, on their output, the correlation of the global route's
capacitance and WNS with sign-off's; the scan shift, reset, SLVT, hand-off view and equivalence
checks; then, for release 1.1, the patched model's self-checks and bench runs, the sign-off
command's `lock`, `design` and `bench` checks on the ECO's configuration, the ECO on CI's routed
layout, and the scan shift and equivalence checks on the ECO's netlist. For the four-lane
derivative it runs its testbench and the sign-off command's source checks at both levels
(mutants and coverage on the top level's configuration), and the lane's and the top level's
flows at full size through detailed routing, with the early sign-off run on each placement, the
routed checks at both levels, the floorplan and scan check of both levels, the equivalence of
both levels' last netlists and the views check on the top level's own views. The steps run in five groups side by side: release 1.0's layout,
then its routed checks beside its other checks and release 1.1's ECO; the derivative's layout;
and the bench and source runs of all three configurations. It ends with a line
`N passed, N failed of N steps`. On a clean clone of ecfdc4b with an empty HOME it gave 41
passed, 0 failed in 1,370 s (about 23 minutes, while run MS4 shared the machine), with the
derivative's second testbench (`make x4-target-bench`) and the top level's views check on its own
views (`make x4-views-ci`) among the steps. `make signoff` builds both releases to GDS and runs the whole sign-off on
all four configurations (both releases, the lane and the four-lane top level), one after the
other, with the own checks on every final netlist and across the derivative's levels
(`make signoff SIGNOFF_ARGS=--record ECO_SIGNOFF_ARGS=--record` also writes both configurations'
rows of `runs/signoff.csv`). `make views` writes the hand-off views (GDS, abstract LEF, Liberty at
SS and FF, netlist, SPEF and SDC) of release 1.0 into `build/views/` and of release 1.1 into
`build/eco/views/`; `make x4-views` writes the derivative's (GDS, abstract LEF, Liberty at SS, TT
and FF, both levels' netlists, SPEF at each corner and SDC of both modes) into `build/x4/views/`
from both levels' sign-off runs, and `make x4-check-views` checks them. Single steps: `make bench`, `make sim`, `make synth`, `make place`,
`make route`, `make eco`, `make final`, `make check-floorplan`, `make early`, `make correlate`,
and for release 1.1 `make eco-src`, `make eco-bench`, `make eco-synth`, `make eco-final`,
`make eco-timing` and `make eco-checks`. Results go under `build/`.

The layout flow is a small library in `flow/` with the block's own settings, floorplan, clock,
ECO, layer values and capacitance model in `flow/hurley_sova/`, described in "Hurley-SOVA layout
flow" (`doc/flow.rst`). The correlation record is `runs/correlation.rst`.

## Tools

The project needs the machine's `signoff` command, which is the sign-off: only its SIGNOFF PASS is
signed off. It also needs Verilator, OpenROAD, KLayout, Yosys with its slang front end (for the
register list that synthesis follows) and Python 3 with NumPy. Synthesis, layout, four-state
simulation and equivalence use the tools listed in `tools/README.rst`, which also says which tool
runs each step.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface, review table, integration notes, layout flow |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench and behavioural models of the SRAMs and the clock gate |
| `model/` | reference model, its self-checks and the bench data generator |
| `tests/cases/` | bench data written by the generator |
| `tests/` | scripts that show each own check failing on a damaged input |
| `eco/` | release 1.1's patches to the RTL, model, bench and design description, and their make rules |
| `x4/` | the four-lane derivative's patch to release 1.1's sources, models of the library cells it places, and its make rules |
| `designs/` | design descriptions of the derivative's two levels |
| `constraints/` | SDC by mode |
| `flow/` | layout flow library, technology set-up generator, correlation scripts |
| `flow/hurley_sova/` | the block's own layout settings, floorplan, clock, ECO and fitted values |
| `flow/sova_lane/`, `flow/hurley_sova_x4/` | the same for the derivative's lane and top level |
| `checks/` | the project's own checks |
| `signoff/` | sign-off configuration, the specification's limits and the open items |
| `runs/` | table and records of the runs, the correlation record and `signoff.csv` |
| `tools/` | tool rules, synthesis script and tool notes |
