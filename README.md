# Hurley-SOVA

Hurley-SOVA is the write-verify detector of an enterprise tape controller. It detects the
read-back of 32 freshly written tracks with pattern-dependent noise-predictive soft-output Viterbi
lanes, compares the decisions with the written bits, and returns one 64-bit verdict per 1,024-bit
segment (bit errors, low-margin bits, longest burst and the first bad bit). The block is one flat
level on ASAP7 with three detector lanes, a dispatcher, a reference buffer, a grader and an
AXI4-Lite register file: 87,079 synthesized cells and 21 SRAMs in a 444.9 x 77.5 um strip,
closed at 1.12 GHz at SS, 0.63 V, 100 C. Three lanes verify the 32 tracks at three quarters of the
top tape speed. The four-lane derivative `hurley_sova_x4` verifies them at the top tape speed and is
built in two levels from the same sources. The current releases are 1.2 (three lanes) and 2.1
(four lanes), which mend five faults of the reference buffer and of STATUS found in releases 1.1
and 2.0 (`runs/reference_buffer.rst`). Their capacitance correlation is still open.

![Routed layout of release 1.2 (run MS6): lane 0, lane 1, the hub with the reference banks and the coefficient table, lane 2](runs/routed.png)

## Targets and results

### Releases 1.2 and 2.1: the mended reference buffer

Release 1.2 is the three-lane block `hurley_sova` and release 2.1 the four-lane derivative
`hurley_sova_x4`, both at commit 87827da (the commits after it change records, the mutant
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
first-error ECO of release 1.1 (`eco/`, `tools/eco.mk`) no longer takes part in the build; those
files run at 3d32774. The derivative's sources are the three-lane sources with `x4/1_lanes.patch`.

The figures below come from run MS6: one `make signoff THREADS=8` from a clean checkout of 87827da
with an empty build folder and an empty HOME, beside the specification's lock, with `--record` on
all three configurations (3,999 s). It signed off the lane (SIGNOFF PASS, 27 checks) and the four-
lane top level (SIGNOFF PASS, 29 checks, `lock`, `levels` and `goals` among them), and ended the
three-lane block in SIGNOFF OPEN with 27 checks passed and only `mutants` failing, on its listed
tool row; `record` wrote each configuration's rows of `runs/signoff.csv`. Every own check passed on
the three-lane block (floorplan, scan shift, reset, SLVT share, views, equivalence, the mutant proof
and the correlation check with its capacitance row listed), and the ten own checks across the
derivative's levels passed.
Timing, power and IR rest on the SRAMs' typical-only views and are estimates.

| Target | Required | Release 1.2 (three lanes) | Release 2.1 (lane, top level) |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | OPEN: 27 checks pass, `mutants` listed (tool row) | lane PASS (27 checks), top level PASS (29; `lock`, `levels`, `goals`) |
| Core and AXI clocks, every mode and corner | met | +12.3 ps (functional, SS); shift +2.84 ns | lane +14.8 ps, top level +24.5 ps (functional, SS); shift +3.89 ns and +2.21 ns |
| Hold | met at every corner | +7.2 ps (FF) | lane +9.7 ps, top level +11.8 ps (FF) |
| Lane throughput, verdict latency | at least 92.9%, at most 320 cycles | 93.84%, 302 cycles | 94.70%, 302 cycles |
| Cells: planned 80,000 (LANES from 2 to 4); top level at most 31,000 | nearest with LANES; ceiling | 87,079 synthesized | 113,350 at all levels (24,396 synthesized in a lane, 15,847 in the top level, 15,818 of them logic) |
| Die area | at most 34,476 um2; at most 42,957 um2 | 34,475.8 um2 (444.9 x 77.5 um) | 42,956.2 um2 (497.2 x 86.4 um) |
| Static IR drop | at most 3%; each level's share at most 1.5%, at a lane's cells at most 3% | 1.33% | lane 0.59%, top level 1.04%; at a lane's cells 1.00% (own check) |
| Power at SS on the workload | reported | 127.2 mW | 153.3 mW, 25.3 mW in each lane |
| Coverage, mutants | 90%; 85% and 70% | 99.6% and 98.9%; 96.7% and 65% (13 of 20, open) | 99.77% and 99.05%; 93.3% and 70% |
| SLVT share of all cells | at most 32% | 0% of 97,000 cells (own check) | 0% of 127,262 cells, each lane counted four times (own check) |
| Scan, reset, floorplan, equivalence, views (own checks) | pass | 64 chains of 211 to 232 flip-flops; no unknown control output after reset; floorplan; equal to the RTL; 454 pins | 64 chains of 278 to 318; reset; both floorplans; both levels equal to their RTL; hand-off views (34 files, supply pins on M8 and M9) |
| Lane port budgets, flat timing (own checks) | every pin within budget; flat timing within 5 ps | - | budgets pass at SS and FF (scan inputs up to 445.7 of 590 ps, scan outputs 528.7 of 660); flat timing passes in both modes at SS and FF |
| Global-route capacitance within 10% of extracted | 90% of nets over 20 um | 65.7% of 6,954 (open) | lane 72.1% of 1,137, top level 56.8% of 4,398 (open) |
| Global-route WNS within 25 ps of signed-off WNS | 25 ps for each clock | `clk` 19.5 ps (-7.2 against +12.3), `aclk` 23.3 ps | lane 15.1 ps; top level `clk` 1.2 ps, `aclk` 17.0 ps |

Open for releases 1.2 and 2.1, each listed in `signoff/pending`: the control mutants of the
three-lane configuration (13 of 20, bar 14), where the seventh survivor changes no output and the
project's own proof shows it (the sign-off command leaves it undecided, so the row is a tool row);
and the global-route capacitance correlation at all three levels. The requirements' hand-over
condition, both correlation targets met in one signed-off run, is therefore unmet, as for every
earlier release.

### Earlier releases

The sections below give releases 2.0, 1.1 and 1.0 as they were signed off at their own commits.
All three have the reference buffer's faults that releases 1.2 and 2.1 mend.

#### Release 2.0: the four-lane derivative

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

#### Release 1.1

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

#### Release 1.0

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

Closed for releases 1.2 and 2.1: the specification, the interface, the integration notes and the
review table (`doc/`); the bit-exact reference model and its bench data; the RTL, with the first-error
field and the mended reference buffer and STATUS; the self-checking testbench with a directed
case for each of the five faults; the constraints of both modes; the three-lane layout flow and
the derivative's two levels to GDS with their views; and run MS6, which signs off the lane and
the top level and passes every own check of all three levels. The three-lane block's sign-off is
OPEN on its listed mutant row.

Closed for the earlier releases, at their commits: release 1.0 (run W5, 00aeea8), release 1.1's
first-error ECO on release 1.0's layout (run W7, 3d32774) and release 2.0 (runs MS4 and MS4R,
d8f599d and 13c5559).

Open, listed in `signoff/pending` with its figure:

| Row | Figure | Cause |
|---|---|---|
| `hurley_sova:mutants:control` (tool row) | 13 of 20 control mutants caught, against 14 (MS6) | Six survivors are the traced ones of earlier runs, which change no port from legal inputs (`runs/signoff_third_whole.rst`). The seventh was drawn in place of a caught mutant of the discard logic that the mend removed; it inverts bit 1 of lane 0's read-slot count, of which only bit 7 leaves the counter, at the same step. The sign-off command leaves it undecided, and `make check-mutant-equivalence` proves that it changes no output (`runs/reference_buffer.rst`). |
| `correlation_capacitance` | 65.7% of the three-lane block's 6,954 nets over 20 um within 10% of the sign-off command's extraction, against 90% (MS6) | The estimate is rescaled net by net by a model of the router's demand around each route and the wiring at the pins. Four attempts of different kinds are in `runs/correlation.rst`; what is left is the detailed route's departure from each net's global route. |
| `sova_lane.correlation_capacitance`, `hurley_sova_x4.correlation_capacitance` | 72.1% of the lane's 1,137 and 56.8% of the top level's 4,398 nets over 20 um within 10% (MS6) | Each level has its own fitted layer values and model. The misses are those of the three-lane block: the neighbours that the detailed route sets, worst in the lane's bank group and along the top level's channel edges (`runs/x4_correlation.rst`). |

The WNS targets are met at every level (three lanes 19.5 ps, lane 15.1 ps, top level 1.2 ps
apart). No release run (`signoff run --release`) was made on MS6's build; the three-lane block's
open mutant row would stop it.

Also open, and not a pending row: with two lanes, one directed case of the `disable` run fails
(a reference complete by its segment's 32nd beat is dropped by the mark of the segment four
before it, when the references of the two segments between were left out), which the interface
now names as the one case in which such a reference is dropped (`runs/reference_buffer.rst`).
The IR figure feeds each rail at its M9 pin shapes, which is the block's own share of the drop; the
chip's bump pitch is not fixed yet, so no run with the bumps as sources has been made.

## Building and testing

The test command, which CI runs on a clean checkout, is:

    make ci

It runs the model's self-checks; the testbench's runs, with the extra seeds of the port-stress
runs; the sign-off command's `lock`, `design`, `bench`, `coverage` and `mutants` checks and the
proof of the listed equivalent mutant; synthesis, the layout to the routed design, the ECO stage
and GDS; placed timing, the floorplan and scan check and the early sign-off run; the sign-off
command's `macros`, `grid`, `routing` and `slack` checks on the final design and, on their output,
the correlation of the global route's capacitance and WNS with sign-off's; and the scan shift,
reset, SLVT, hand-off view and equivalence checks. For the four-lane derivative it runs its
testbench and second testbench, the sign-off command's source checks at both levels (mutants and
coverage on the top level's configuration), and the lane's and the top level's flows at full size
through detailed routing, with the early sign-off run on each placement, the routed checks at both
levels, the floorplan and scan check of both levels, the equivalence of both levels' last netlists
and the views check on the top level's own views. The steps run in four groups side by side: the
three-lane layout, then its routed checks beside its other checks; the derivative's layout; and
the bench and source runs of both. It ends with a line `N passed, N failed of N steps`. On a clean clone of c306a5a with an empty HOME it gave 36 passed, 0 failed
in 1,569 s (run CI3).
`make signoff` builds both configurations to GDS and runs the whole sign-off on the three-lane
block, the lane and the four-lane top level, one after the other, with the own checks on every
final netlist and across the derivative's levels (`SIGNOFF_ARGS=--record`,
`LANE_SIGNOFF_ARGS=--record` and `X4_SIGNOFF_ARGS=--record` also write their rows of
`runs/signoff.csv`). `make views` writes the three-lane block's hand-off views (GDS, abstract LEF,
Liberty at SS and FF, netlist, SPEF and SDC) into `build/views/`; `make x4-views` writes the
derivative's (GDS, abstract LEF, Liberty at SS, TT and FF, both levels' netlists, SPEF at each
corner and SDC of both modes) into `build/x4/views/` from both levels' sign-off runs, and
`make x4-check-views` checks them. Single steps: `make bench`, `make sim`, `make synth`,
`make place`, `make route`, `make eco`, `make final`, `make check-floorplan`, `make early`,
`make correlate` and `make check-mutant-equivalence`. Results go under `build/`.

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
| `eco/` | release 1.1's first-error ECO: patches and make rules, which run at 3d32774 and are no longer part of the build |
| `x4/` | the four-lane derivative's patch to the sources, models of the library cells it places, and its make rules |
| `designs/` | design descriptions of the derivative's two levels |
| `constraints/` | SDC by mode |
| `flow/` | layout flow library, technology set-up generator, correlation scripts |
| `flow/hurley_sova/` | the block's own layout settings, floorplan, clock, ECO and fitted values |
| `flow/sova_lane/`, `flow/hurley_sova_x4/` | the same for the derivative's lane and top level |
| `checks/` | the project's own checks |
| `signoff/` | sign-off configuration, the specification's limits and the open items |
| `runs/` | table and records of the runs, the correlation record and `signoff.csv` |
| `tools/` | tool rules, synthesis script and tool notes |
