# Hurley-SOVA

Hurley-SOVA is the write-verify detector of an enterprise tape controller. It detects the
read-back of 32 freshly written tracks with pattern-dependent noise-predictive soft-output Viterbi
lanes, compares the decisions with the written bits, and returns one 64-bit verdict per 1,024-bit
segment (bit errors, low-margin bits, longest burst and the first bad bit). The block is one flat
level on ASAP7 with three detector lanes, a dispatcher, a reference buffer, a grader and an
AXI4-Lite register file: 86,910 synthesized cells and 21 SRAMs in a 444.9 x 77.5 um strip,
closed at 1.12 GHz at SS, 0.63 V, 100 C. Three lanes verify the 32 tracks at three quarters of the
top tape speed. The four-lane derivative `hurley_sova_x4` verifies them at the top tape speed of
130 Mb/s with the planned 25 SRAMs, and is built in two levels from the same sources. The current
releases are 1.4 (three lanes) and 2.3 (four lanes). Their capacitance correlation is still open,
and the three-lane block's `aclk` WNS correlation is open too, so the requirements' hand-over
condition is unmet.

![Routed layout of release 1.4 (run MS8): lane 0, lane 1, the hub with the reference banks and the coefficient table, lane 2](runs/routed.png)

## Releases 1.4 and 2.3

Release 1.4 is the three-lane block `hurley_sova` and release 2.3 the four-lane derivative
`hurley_sova_x4`, both laid out and signed off at commit eb5429d. The commits after it add
three testbench cases, documents and records, and change no RTL, constraint or layout script.
They mend a fault of the reference buffer in releases 1.3 and 2.2, which showed at the ports of
both configurations and with `LANES = 2`. A sample beat of a segment lost to a core reset, or whose
opening was dropped, released an unread reference of its track and seq when the dispatcher dropped
it, and that can be many cycles after the beat transferred, because the beat waits in the
dispatcher's two-entry buffer behind an opening beat whose set loads or a beat whose lane FIFO is
full. Meanwhile the in-time reference of the segment four on could begin, and it was freed or
dropped, so that segment got no_reference. The dispatcher now marks a buffered beat when a first
reference beat of its track and seq transfers in the beat's cycle or while it waits, and it never
reports a marked beat, so a dropped beat releases only references that began before it
transferred (specification, section "Reference buffer"; interface, section "Reference port").
The port rules, throughput, latency and the reference port's pause bound are unchanged.
References in time are never dropped. The testbench has a directed case for each of the three
failing sequences in its `core_reset` and `disable` runs, and each failed on the sources of
releases 1.3 and 2.2 with 2, 3 and 4 lanes and on the derivative, and passes on these. The record
is `runs/reference_segments.rst`, section "A dropped beat and the reference four on".

The derivative's lane `sova_lane` is hardened once and placed four times by the top level (plan,
section "Four-lane derivative"). Its sources are the three-lane sources with `x4/1_lanes.patch`
(`make x4-src`). The lane's own sources did not change after release 2.1, and MS8 rebuilt it
with release 2.1's figures. `make lane-final lane-views` builds the lane and its views, `make x4-final` the top
level and `make x4-views` the hand-off views of the whole block.

The figures below come from run MS8: one `make signoff THREADS=8` from a clean checkout of eb5429d
with an empty build folder and an empty HOME, beside the specification's lock, with `--record` on
all three configurations (4,280 s). It signed off the lane (SIGNOFF PASS, 27 checks) and the four-
lane top level (SIGNOFF PASS, 29 checks, `lock`, `levels` and `goals` among them), and ended the
three-lane block in SIGNOFF OPEN with 27 checks passed and only `mutants` failing, on its listed
tool row; `record` wrote each configuration's rows of `runs/signoff.csv`. Every own check passed on
the three-lane block (floorplan, scan shift, reset, SLVT share, views, equivalence, the mutant proof
and the correlation check with its two rows listed), and the ten own checks across the
derivative's levels passed. MS8's bench, coverage and mutant checks ran the testbench without the
three new cases, which came after eb5429d; CI runs them on the current commit.
Timing, power and IR rest on the SRAMs' typical-only views and are estimates.

| Target | Required | Release 1.4 (three lanes) | Release 2.3 (lane, top level) |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | OPEN: 27 checks pass, `mutants` listed (tool row) | lane PASS (27 checks), top level PASS (29; `lock`, `levels`, `goals`) |
| Core and AXI clocks, every mode and corner | met | +18.3 ps (functional, SS); shift +3.02 ns | lane +14.8 ps, top level +16.1 ps (functional, SS); shift +3.89 ns and +2.52 ns |
| Hold | met at every corner | +8.9 ps (FF) | lane +9.7 ps, top level +11.5 ps (FF) |
| Lane throughput, verdict latency | at least 92.9%, at most 320 cycles | 93.84%, 302 cycles | 94.70%, 302 cycles |
| Cells: planned 80,000 (LANES from 2 to 4); top level at most 31,000 | nearest with LANES; ceiling | 86,910 synthesized | 114,114 at all levels (24,396 synthesized in a lane, 16,530 in the top level) |
| Die area | at most 34,476 um2; at most 42,957 um2 | 34,475.8 um2 (444.9 x 77.5 um) | 42,956.2 um2 (497.2 x 86.4 um) |
| Static IR drop | at most 3%; each level's share at most 1.5%, at a lane's cells at most 3% | 1.18% | lane 0.59%, top level 0.93%; at a lane's cells 1.00% (own check) |
| Power at SS on the workload | reported | 127.0 mW | 153.3 mW, 25.3 mW in each lane |
| Coverage, mutants | 90%; 85% and 70% | 99.5% and 98.7%; 96.7% and 65% (13 of 20, open) | 99.62% and 98.85%; 93.3% and 70% |
| SLVT share of all cells | at most 32% | 0% of 96,373 cells (own check) | 0% of 128,094 cells, each lane counted four times (own check) |
| Scan, reset, floorplan, equivalence, views (own checks) | pass | 64 chains of 211 to 232 flip-flops; no unknown control output after reset; floorplan; equal to the RTL; 454 pins | 64 chains of 277 to 318; reset; both floorplans; both levels equal to their RTL; hand-off views (supply pins on M8 and M9) |
| Lane port budgets, flat timing (own checks) | every pin within budget; flat timing within 5 ps | - | budgets pass at SS and FF; flat timing agrees in both modes at SS and FF |
| Global-route capacitance within 10% of extracted | 90% of nets over 20 um | 66.7% of 7,211 (open) | lane 72.1% of 1,137, top level 55.4% of 4,136 (open) |
| Global-route WNS within 25 ps of signed-off WNS | 25 ps for each clock | `clk` 4.3 ps; `aclk` 32.5 ps (open) | lane 15.1 ps; top level `clk` 16.5 ps, `aclk` 8.8 ps |

Open for releases 1.4 and 2.3, each listed in `signoff/pending`: the control mutants of the
three-lane configuration (13 of 20, bar 14), where the seventh survivor changes no output and the
project's own proof shows it (the sign-off command, version 1.6d, still leaves it undecided, so
the row is a tool row); the global-route capacitance correlation at all three levels; and the
three-lane block's `aclk` WNS correlation. Two figures fell with the mended layout. The three-lane
block's capacitance share went from release 1.3's 67.1% to 66.7%, and its `aclk` estimate now
misses sign-off's by 32.5 ps on the input path `s_axi_arvalid` to `s_axi_arready` (24.3 ps on
release 1.3), where the estimate is about 30 ps short on the path's long buffered wires. The top
level's share is 55.4%, below release 2.2's 56.3% and release 2.0's 60.3%, which was to be
regained. The trials of the mended layout (`runs/reference_segments.rst`, section "Layouts of the
mend") found that the detailed router, which sets layers and spacing by slack, moves most long
nets off their global-route layers. With its timing turned off the top level reached 59.1% and
59.5% on two netlists, still short of 60.3%, and its ECO stage then left `clk` 1.1 ps short at
sign-off, while the three lanes lost 1.3 points. Refits of the layer values and model to the new
layouts foresaw no better than the files in force. None of these was kept, so the layouts are
built with release 1.3's and 2.2's flow and fitted files. The requirements' hand-over condition,
both correlation targets met in one signed-off run, is therefore unmet, as for every earlier
release.

## Earlier releases

`runs/releases.rst` gives each earlier release as it was signed off at its own commit, with its
table of figures. Each has reference buffer faults that releases 1.4 and 2.3 mend.

| Release | Configuration | Commit | Run | Sign-off |
|---|---|---|---|---|
| 2.2 | four lanes, reference buffer mended for late and lost references | 0d5a75e | MS7 | lane PASS (27 checks), top level PASS (29) |
| 1.3 | three lanes, as 2.2 | 0d5a75e | MS7 | OPEN (27 checks, `mutants` listed) |
| 2.1 | four lanes, mended reference buffer and STATUS | 87827da | MS6 | lane PASS (27 checks), top level PASS (29) |
| 1.2 | three lanes, as 2.1 | 87827da | MS6 | OPEN (27 checks, `mutants` listed) |
| 2.0 | four lanes, the first derivative | d8f599d, 13c5559 | MS4, MS4R | lane PASS (27 checks), top level PASS (29); release bars PASS (28 and 30) |
| 1.1 | three lanes, first_error as an ECO on release 1.0's layout | 3d32774, 5f67b0a | W7, W7R | PASS; release bars PASS (30 checks) |
| 1.0 | three lanes | 00aeea8 | W5, W6 | PASS |

Release 1.1's first-error ECO (`eco/`, `tools/eco.mk`) no longer takes part in the build, since
the three-lane sources hold first_error since release 1.2; those files run at 3d32774.

## What is closed and what is open

Closed for releases 1.4 and 2.3: the specification, the interface, the integration notes and the
review table (`doc/`); the bit-exact reference model and its bench data; the RTL; the
self-checking testbench with a directed case for each fault of the reference buffer; the
constraints of both modes; the three-lane layout flow and the derivative's two levels to GDS with
their views; and run MS8, which signs off the lane and the top level and passes every own check of
all three levels. The three-lane block's sign-off is OPEN on its listed mutant row.

Closed for the earlier releases, at their commits: release 1.0 (run W5, 00aeea8), release 1.1's
first-error ECO on release 1.0's layout (run W7, 3d32774), release 2.0 (runs MS4 and MS4R,
d8f599d and 13c5559), releases 1.2 and 2.1 (run MS6, 87827da), and releases 1.3 and 2.2 (run MS7,
0d5a75e).

Open, listed in `signoff/pending` with its figure:

| Row | Figure | Cause |
|---|---|---|
| `hurley_sova:mutants:control` (tool row) | 13 of 20 control mutants caught, against 14 (MS8) | Six survivors are the traced ones of earlier runs, which change no port from legal inputs (`runs/signoff_third_whole.rst`). The seventh inverts bit 1 of lane 0's read-slot count, of which only bit 7 leaves the counter, at the same step. The sign-off command leaves it undecided, and `make check-mutant-equivalence` proves that it changes no output (`runs/reference_buffer.rst`). |
| `correlation_capacitance` | 66.7% of the three-lane block's 7,211 nets over 20 um within 10% of the sign-off command's extraction, against 90% (MS8); release 1.3 had 67.1% of 6,938 | The estimate is rescaled net by net by a model of the router's demand around each route and the wiring at the pins. Four attempts of different kinds are in `runs/correlation.rst`; what is left is the detailed route's departure from each net's global route. |
| `correlation_wns` | `aclk` +214.6 ps at the global route against +182.1 ps signed off, 32.5 ps apart (MS8); `clk` 4.3 ps | The worst `aclk` path, `s_axi_arvalid` to `s_axi_arready`, is 0.55 ns of buffered wire whose estimate is about 30 ps short. `aclk` keeps over 180 ps of slack. |
| `sova_lane.correlation_capacitance` | 72.1% of the lane's 1,137 nets over 20 um within 10% (MS8) | The lane's own fitted layer values and model. The misses gather in the bank group, where the detailed route sets the neighbours (`runs/x4_correlation.rst`). |
| `hurley_sova_x4.correlation_capacitance` | 55.4% of the top level's 4,136 nets over 20 um within 10% (MS8); release 2.2 had 56.3% and release 2.0 60.3% | The detailed router sets the long nets' layers and spacing by slack, away from the global route's (`runs/reference_segments.rst`, "Layouts of the mend"; `runs/x4_correlation.rst`). |

The WNS targets are met at the lane (15.1 ps apart) and the top level (16.5 ps), and missed at
the three-lane block's `aclk`. No release run (`signoff run --release`) was made on MS8's build,
since the three-lane block's open mutant row would stop it.

The bench's weaknesses that MS8 does not show are listed in `runs/reference_segments.rst`: the
verdict queue's mutant of the top level is caught with 3 and 4 lanes but not with two, a late
reference that misses the limit does not fail a run, and the three new cases cover only the wait
for an opening's set and only the first cycle of that wait. The IR figure feeds each rail at its
M9 pin shapes, which is the block's own share of the drop; the chip's bump pitch is not fixed yet,
so no run with the bumps as sources has been made.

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
of 247d87b, which holds the three new testbench cases, with an empty HOME it gave 36 passed,
0 failed of 36 steps in 1,909 s (run CI5). The commits after 247d87b change records and documents only.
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
