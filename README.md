# Hurley-SOVA

Hurley-SOVA is the write-verify detector of an enterprise tape controller. It detects the
read-back of 32 freshly written tracks with pattern-dependent noise-predictive soft-output Viterbi
lanes, compares the decisions with the written bits, and returns one 64-bit verdict per 1,024-bit
segment (bit errors, low-margin bits, longest burst and the first bad bit). The block is one flat
level on ASAP7 with three detector lanes, a dispatcher, a reference buffer, a grader and an
AXI4-Lite register file: 86,205 synthesized cells and 21 SRAMs in a 444.9 x 77.5 um strip,
closed at 1.12 GHz at SS, 0.63 V, 100 C. Three lanes verify the 32 tracks at three quarters of the
top tape speed. The four-lane derivative `hurley_sova_x4` verifies them at the top tape speed of
130 Mb/s with the planned 25 SRAMs, and is built in two levels from the same sources. The current
releases are 1.3 (three lanes) and 2.2 (four lanes). Their capacitance correlation is still open,
so the requirements' hand-over condition is unmet.

![Routed layout of release 1.3 (run MS7): lane 0, lane 1, the hub with the reference banks and the coefficient table, lane 2](runs/routed.png)

## Releases 1.3 and 2.2

Release 1.3 is the three-lane block `hurley_sova` and release 2.2 the four-lane derivative
`hurley_sova_x4`, both at commit 0d5a75e (the commits after it change records and documents
only). They mend three faults of the reference buffer in releases 1.2 and 2.1, which showed at
the ports of both configurations and with `LANES = 2`: an in-time reference was dropped by the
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
`runs/reference_segments.rst`.

The derivative's lane `sova_lane` is hardened once and placed four times by the top level (plan,
section "Four-lane derivative"). Its sources are the three-lane sources with `x4/1_lanes.patch`
(`make x4-src`). The lane's own sources did not change after release 2.1, and MS7 rebuilt it
with release 2.1's figures. `make lane-final lane-views` builds the lane and its views, `make x4-final` the top
level and `make x4-views` the hand-off views of the whole block.

The figures below come from run MS7: one `make signoff THREADS=8` from a clean checkout of 0d5a75e
with an empty build folder and an empty HOME, beside the specification's lock, with `--record` on
all three configurations (4,005 s). It signed off the lane (SIGNOFF PASS, 27 checks) and the four-
lane top level (SIGNOFF PASS, 29 checks, `lock`, `levels` and `goals` among them), and ended the
three-lane block in SIGNOFF OPEN with 27 checks passed and only `mutants` failing, on its listed
tool row; `record` wrote each configuration's rows of `runs/signoff.csv`. Every own check passed on
the three-lane block (floorplan, scan shift, reset, SLVT share, views, equivalence, the mutant proof
and the correlation check with its capacitance row listed), and the ten own checks across the
derivative's levels passed.
Timing, power and IR rest on the SRAMs' typical-only views and are estimates.

| Target | Required | Release 1.3 (three lanes) | Release 2.2 (lane, top level) |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | OPEN: 27 checks pass, `mutants` listed (tool row) | lane PASS (27 checks), top level PASS (29; `lock`, `levels`, `goals`) |
| Core and AXI clocks, every mode and corner | met | +19.7 ps (functional, SS); shift +2.40 ns | lane +14.8 ps, top level +22.3 ps (functional, SS); shift +3.89 ns and +2.47 ns |
| Hold | met at every corner | +7.5 ps (FF) | lane +9.7 ps, top level +10.1 ps (FF) |
| Lane throughput, verdict latency | at least 92.9%, at most 320 cycles | 93.84%, 302 cycles | 94.70%, 302 cycles |
| Cells: planned 80,000 (LANES from 2 to 4); top level at most 31,000 | nearest with LANES; ceiling | 86,205 synthesized | 114,054 at all levels (24,396 synthesized in a lane, 16,551 in the top level, 16,522 of them logic) |
| Die area | at most 34,476 um2; at most 42,957 um2 | 34,475.8 um2 (444.9 x 77.5 um) | 42,956.2 um2 (497.2 x 86.4 um) |
| Static IR drop | at most 3%; each level's share at most 1.5%, at a lane's cells at most 3% | 1.04% | lane 0.59%, top level 0.76%; at a lane's cells 1.00% (own check) |
| Power at SS on the workload | reported | 127.1 mW | 153.2 mW, 25.3 mW in each lane |
| Coverage, mutants | 90%; 85% and 70% | 99.5% and 98.7%; 96.7% and 65% (13 of 20, open) | 99.61% and 98.84%; 93.3% and 70% |
| SLVT share of all cells | at most 32% | 0% of 95,866 cells (own check) | 0% of 128,096 cells, each lane counted four times (own check) |
| Scan, reset, floorplan, equivalence, views (own checks) | pass | 64 chains of 211 to 232 flip-flops; no unknown control output after reset; floorplan; equal to the RTL; 454 pins | 64 chains of 277 to 318; reset; both floorplans; both levels equal to their RTL; hand-off views (34 files, supply pins on M8 and M9) |
| Lane port budgets, flat timing (own checks) | every pin within budget; flat timing within 5 ps; port-register skew at most 44.6 ps | - | budgets pass at SS and FF (scan inputs up to 431.4 of 590 ps, scan outputs 562.1 of 660); flat timing agrees in both modes at SS and FF (worst 3.1 ps); skew 14.2 ps (SS) and 11.9 ps (FF) |
| Global-route capacitance within 10% of extracted | 90% of nets over 20 um | 67.1% of 6,938 (open) | lane 72.1% of 1,137, top level 56.3% of 4,034 (open) |
| Global-route WNS within 25 ps of signed-off WNS | 25 ps for each clock | `clk` 3.3 ps (+16.4 against +19.7), `aclk` 24.3 ps | lane 15.1 ps; top level `clk` 10.5 ps, `aclk` 3.7 ps |

Open for releases 1.3 and 2.2, each listed in `signoff/pending`: the control mutants of the
three-lane configuration (13 of 20, bar 14), where the seventh survivor changes no output and the
project's own proof shows it (the sign-off command, version 1.6d, still leaves it undecided, so
the row is a tool row); and the global-route capacitance correlation at all three levels. The top
level's figure fell from release 2.0's 60.3% of 4,310 nets to 56.3% of 4,034, although its
layer values and model were fitted anew to three layouts together. The fall lies in the layouts.
On the same guides the detailed router kept 70% and 68% of the long nets' M2 on the layouts of
release 2.1 and of 12a6ff7, where release 2.0's layout kept 88%, and moved the rest to M5 and M6,
so the estimate priced on the guides falls short. The same model fitted to each of these three
layouts alone foresees 60.2%, 56.7% and 57.3% of its nets (`runs/x4_correlation.rst`, section
"The top level's fall after release 2.0"). The requirements'
hand-over condition, both correlation targets met in one signed-off run, is therefore unmet, as
for every earlier release.

## Earlier releases

`runs/releases.rst` gives each earlier release as it was signed off at its own commit, with its
table of figures. Each has reference buffer faults that releases 1.3 and 2.2 mend.

| Release | Configuration | Commit | Run | Sign-off |
|---|---|---|---|---|
| 2.1 | four lanes, mended reference buffer and STATUS | 87827da | MS6 | lane PASS (27 checks), top level PASS (29) |
| 1.2 | three lanes, as 2.1 | 87827da | MS6 | OPEN (27 checks, `mutants` listed) |
| 2.0 | four lanes, the first derivative | d8f599d, 13c5559 | MS4, MS4R | lane PASS (27 checks), top level PASS (29); release bars PASS (28 and 30) |
| 1.1 | three lanes, first_error as an ECO on release 1.0's layout | 3d32774, 5f67b0a | W7, W7R | PASS; release bars PASS (30 checks) |
| 1.0 | three lanes | 00aeea8 | W5, W6 | PASS |

Release 1.1's first-error ECO (`eco/`, `tools/eco.mk`) no longer takes part in the build, since
the three-lane sources hold first_error since release 1.2; those files run at 3d32774.

## What is closed and what is open

Closed for releases 1.3 and 2.2: the specification, the interface, the integration notes and the
review table (`doc/`); the bit-exact reference model and its bench data; the RTL; the
self-checking testbench with a directed case for each fault of the reference buffer; the
constraints of both modes; the three-lane layout flow and the derivative's two levels to GDS with
their views; and run MS7, which signs off the lane and the top level and passes every own check of
all three levels. The three-lane block's sign-off is OPEN on its listed mutant row.

Closed for the earlier releases, at their commits: release 1.0 (run W5, 00aeea8), release 1.1's
first-error ECO on release 1.0's layout (run W7, 3d32774), release 2.0 (runs MS4 and MS4R,
d8f599d and 13c5559), and releases 1.2 and 2.1 (run MS6, 87827da).

Open, listed in `signoff/pending` with its figure:

| Row | Figure | Cause |
|---|---|---|
| `hurley_sova:mutants:control` (tool row) | 13 of 20 control mutants caught, against 14 (MS7) | Six survivors are the traced ones of earlier runs, which change no port from legal inputs (`runs/signoff_third_whole.rst`). The seventh inverts bit 1 of lane 0's read-slot count, of which only bit 7 leaves the counter, at the same step. The sign-off command leaves it undecided, and `make check-mutant-equivalence` proves that it changes no output (`runs/reference_buffer.rst`). |
| `correlation_capacitance` | 67.1% of the three-lane block's 6,938 nets over 20 um within 10% of the sign-off command's extraction, against 90% (MS7) | The estimate is rescaled net by net by a model of the router's demand around each route and the wiring at the pins. Four attempts of different kinds are in `runs/correlation.rst`; what is left is the detailed route's departure from each net's global route. |
| `sova_lane.correlation_capacitance` | 72.1% of the lane's 1,137 nets over 20 um within 10% (MS7) | The lane's own fitted layer values and model. The misses gather in the bank group, where the detailed route sets the neighbours (`runs/x4_correlation.rst`). |
| `hurley_sova_x4.correlation_capacitance` | 56.3% of the top level's 4,034 nets over 20 um within 10% (MS7); release 2.0 had 60.3% of 4,310 | Fitted to three layouts together. The figure fell because the detailed router keeps less of the long nets' M2 than on release 2.0's layout (`runs/x4_correlation.rst`). |

The WNS targets are met at every level (three lanes 24.3 ps, lane 15.1 ps, top level 10.5 ps
apart). No release run (`signoff run --release`) was made on MS7's build, since the three-lane
block's open mutant row would stop it.

The bench's weaknesses that MS7 does not show are listed in `runs/reference_segments.rst`: the
verdict queue's mutant of the top level is caught with 3 and 4 lanes but not with two, and a late
reference that misses the limit does not fail a run. The IR figure feeds each rail at its M9 pin
shapes, which is the block's own share of the drop; the chip's bump pitch is not fixed yet, so no
run with the bumps as sources has been made.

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
the bench and source runs of both. It ends with a line `N passed, N failed of N steps`. On a clean clone
of 0d5a75e with an empty HOME it gave 36 passed, 0 failed of 36 steps in 1,708 s (run CI4).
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
