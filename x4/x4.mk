# The four-lane derivative: release 1.1's function with LANES = 4, built in two levels. The lane
# sova_lane is hardened once and placed four times by the top level hurley_sova_x4.
# Its sources are a copy of release 1.1's (build/eco/src) with the patches under x4/ applied, so
# rtl/, tb/, tests/cases/ and eco/ stay those of releases 1.0 and 1.1. Each level is built by
# make called again with BLOCK and BUILD set. Included by the top Makefile after eco/eco.mk.

X4_BUILD := build/x4
X4_SRC := $(X4_BUILD)/src
X4_PATCHES := $(sort $(wildcard x4/*.patch))
LANE_CONFIG := signoff/sova_lane.toml
X4_CONFIG := signoff/hurley_sova_x4.toml
LANE_MAKE = $(MAKE) --no-print-directory BLOCK=sova_lane BUILD=$(X4_BUILD)/lane SETUP_DIR=$(SETUP_DIR) THREADS=$(THREADS)
X4_MAKE = $(MAKE) --no-print-directory BLOCK=hurley_sova_x4 BUILD=$(X4_BUILD)/top SETUP_DIR=$(SETUP_DIR) THREADS=$(THREADS)

.PHONY: x4-src x4-bench lane-synth x4-synth

# the derivative's sources, made again when a patch or release 1.1's copy changes
x4-src: $(X4_SRC)/rtl/hurley_sova.sv
STAMP_INPUTS_x4_src = $(X4_PATCHES) $(ECO_PATCHES) $(ECO_COPIED) x4/x4.mk
$(X4_SRC)/rtl/hurley_sova.sv: $(call stamp,x4_src) $(ECO_SRC)/design.json
	rm -rf $(X4_SRC)
	mkdir -p $(X4_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(X4_SRC)/
	for patch in $(X4_PATCHES); do \
	  patch -p1 -s -d $(X4_SRC) --no-backup-if-mismatch < $$patch || { echo "x4: $$patch does not apply"; exit 1; }; \
	done

# release 1.1's bench on the derivative's RTL
X4_BENCH_RUNS ?= $(BENCH_RUNS)
x4-bench: $(X4_SRC)/rtl/hurley_sova.sv
	$(MAKE) --no-print-directory bench BENCH_BUILD=$(X4_BUILD)/bench BENCH_RUNS="$(X4_BENCH_RUNS)" \
	  BENCH_SOURCES="$$(echo $(X4_SRC)/rtl/*.sv $(X4_SRC)/tb/models/*.sv $(X4_SRC)/tb/*.sv)"

# synthesis of each level
lane-synth: $(X4_SRC)/rtl/hurley_sova.sv $(SETUP)
	$(LANE_MAKE) synth
x4-synth: $(X4_SRC)/rtl/hurley_sova.sv $(SETUP)
	$(X4_MAKE) synth

# CI: the source checks at both levels (mutants and coverage at the top), the early sign-off
# on each level's placement, and the routed checks of each level (legal macros, connected
# supplies, every net routed without a router violation, no negative slack), each failing
# unless signoff/pending lists the miss
.PHONY: x4-function-ci lane-function-ci lane-early x4-early lane-check-routed x4-check-routed
x4-function-ci: $(X4_SRC)/rtl/hurley_sova.sv
	signoff run $(X4_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/x4_function
lane-function-ci: $(X4_SRC)/rtl/hurley_sova.sv
	signoff run $(LANE_CONFIG) --only lock,design,bench --out build/signoff/lane_function
lane-early:
	signoff run $(LANE_CONFIG) --early $(X4_BUILD)/lane/flow/4_place.def --out build/signoff/lane_early
x4-early:
	signoff run $(X4_CONFIG) --early $(X4_BUILD)/top/flow/4_place.def --out build/signoff/x4_early
lane-check-routed:
	signoff run $(LANE_CONFIG) --only macros,grid,routing,slack --out build/signoff/lane_routed
x4-check-routed:
	signoff run $(X4_CONFIG) --only macros,grid,routing,slack --out build/signoff/x4_routed

X4_SOURCE_STEPS := x4-bench x4-function-ci lane-function-ci
X4_LAYOUT_STEPS := lane-synth lane-place lane-early lane-final lane-check-routed lane-views \
                   x4-synth x4-place x4-early x4-final x4-check-routed

# the outline from the first synthesis of both levels
.PHONY: x4-outline
x4-outline: $(X4_BUILD)/top/outline.txt
$(X4_BUILD)/top/outline.txt: $(X4_BUILD)/lane/synth/sova_lane.v $(X4_BUILD)/top/synth/hurley_sova.v flow/hurley_sova_x4/outline.tcl
	SETUP_DIR=$(SETUP_DIR) BLOCK_DIR=flow/hurley_sova_x4 TOP=hurley_sova LANE_NETLIST=$(X4_BUILD)/lane/synth/sova_lane.v \
	  NETLIST=$(X4_BUILD)/top/synth/hurley_sova.v $(OPENROAD) flow/hurley_sova_x4/outline.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	grep '^outline:' $@.log > $@
	cat $@

# lane
# The lane's layout stages, called from the top of the checkout as the other rules are.
.PHONY: lane-floorplan lane-place lane-timing lane-final lane-views lane-views-early
lane-floorplan: $(X4_SRC)/rtl/hurley_sova.sv $(SETUP)
	$(LANE_MAKE) floorplan
lane-place: $(X4_SRC)/rtl/hurley_sova.sv $(SETUP)
	$(LANE_MAKE) place
lane-timing: $(X4_SRC)/rtl/hurley_sova.sv $(SETUP)
	$(LANE_MAKE) timing
lane-final: $(X4_SRC)/rtl/hurley_sova.sv $(SETUP)
	$(LANE_MAKE) final
lane-views: $(X4_SRC)/rtl/hurley_sova.sv $(SETUP)
	$(LANE_MAKE) views
# views of the clock-tree stage, for the top level before the lane is routed
lane-views-early: $(X4_SRC)/rtl/hurley_sova.sv $(SETUP)
	$(LANE_MAKE) views-early
