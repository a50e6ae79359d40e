# Hurley-SOVA

Hurley-SOVA is the write-verify detector of an enterprise tape controller. It detects the
read-back of 32 freshly written tracks with pattern-dependent noise-predictive soft-output Viterbi
lanes, compares the decisions with the written bits, and returns one 64-bit verdict per 1,024-bit
segment (bit errors, low-margin bits, longest burst). The block is one flat level on ASAP7 with
three detector lanes, a dispatcher, a reference buffer, a grader and an AXI4-Lite register file:
about 93,500 placed cells and 21 SRAMs, aimed at 1.12 GHz at SS, 0.63 V, 100 C.

![Placed layout: lane 0, lane 1, hub with the reference banks and the coefficient table, lane 2](runs/placed.png)

## Targets and results

Figures name the run and commit that gave them (see `runs/`). Timing figures rest on the SRAMs'
typical-only timing view and are estimates.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock at SS (placed, ideal clocks) | 892.8 ps met | WNS -18.5 ps, 2 endpoints | P8, 035c561 |
| AXI clock at SS (placed, ideal clocks) | 1785.6 ps met | WNS +242.1 ps | P8, 035c561 |
| Lane throughput (workload run) | at least 92.9% | 93.84% | bench, 035c561 |
| Verdict latency (latency run) | at most 320 cycles | 302 cycles | bench, 035c561 |
| Cells, planned 80,000 (LANES from 2 to 4) | nearest with LANES | 89,204 synthesized with LANES = 3 | S2, 035c561 |
| SLVT share of cells | at most 32% | 0% (placed) | P8, 035c561 |
| Placed utilization, 6:1 outline | 62% | 63.6%, core 440.0 x 73.4 um | P8, 035c561 |
| Static IR drop per rail | at most 3% | not run yet | |
| Hold at FF after the clock tree | met | not run yet | |
| Global-route capacitance and WNS correlation | 10% on 90% of nets, 25 ps | not run yet | |

## What is closed and what is open

Closed: the specification, the interface and the review table (`doc/`); the bit-exact reference
model and its generated bench data; the full RTL with three lanes; the self-checking testbench
with twelve runs, which passes in the sign-off command's `lock`, `design` and `bench` checks; the
constraints of both modes; synthesis, the designed floorplan, power grid, scan swap and stitch,
and timing-driven placement, which CI runs at full size with the early sign-off run and the
floorplan check.

Open: the mutant bars (see `signoff/pending` where listed), the clock tree, routing and the GDS,
the whole sign-off run in both modes, coverage, equivalence and the project's own checks on the
routed design. The design is not signed off.

## Building and testing

The test command, which CI runs on a clean checkout, is:

    make ci

It runs the model's self-checks, the sign-off command's `lock`, `design`, `bench` and `mutants`
checks, synthesis, the layout through placement, placed timing, the floorplan and scan check, the
early sign-off run on the placed DEF and the layout picture, and ends with a line
`N passed, N failed`. Single steps: `make bench` (Verilator), `make sim` (the four-state
simulator), `make synth`, `make place`, `make timing`, `make check-floorplan`, `make early`.
Results go under `build/`.

## Tools

The project needs the machine's `signoff` command for sign-off, Verilator, OpenROAD and Python 3
with NumPy. Synthesis, layout, four-state simulation and equivalence use the tools listed in
`tools/README.rst`, which also says which tool runs each step.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface, review table, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench and behavioural models of the SRAMs and the clock gate |
| `model/` | reference model, its self-checks and the bench data generator |
| `tests/cases/` | bench data written by the generator |
| `constraints/` | SDC by mode |
| `flow/` | technology set-up generator and layout scripts |
| `checks/` | the project's own checks |
| `signoff/` | sign-off configuration, the specification's limits and the open items |
| `runs/` | table and records of the runs |
| `tools/` | tool rules, synthesis script and tool notes |
