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

# top level
# The top's stages read the lane's views from LANE_VIEW_DIR. Until the lane has its own, the
# stand-in abstract (make x4-standin, then LANE_VIEW_DIR=build/x4/lane/standin) serves the
# floorplan and the channel study; timing across the levels needs the lane's Liberty.
LANE_VIEW_DIR ?= $(X4_BUILD)/lane/views
LANE_STANDIN := $(X4_BUILD)/lane/standin
LANE_LEF = $(LANE_VIEW_DIR)/sova_lane.lef
LANE_LIBS = $(wildcard $(LANE_VIEW_DIR)/sova_lane_*.lib)
LANE_GDS = $(LANE_VIEW_DIR)/sova_lane.gds
X4_TOP_MAKE = $(X4_MAKE) LANE_VIEW_DIR=$(LANE_VIEW_DIR)

.PHONY: x4-standin x4-floorplan x4-place x4-timing x4-channel x4-final

x4-standin: $(LANE_STANDIN)/sova_lane.lef
$(LANE_STANDIN)/sova_lane.lef: flow/hurley_sova_x4/lane_standin.py $(X4_SRC)/rtl/hurley_sova.sv
	python3 flow/hurley_sova_x4/lane_standin.py --rtl $(X4_SRC)/rtl/sova_lane.sv --out $@

# The lane's abstract shapes the floorplan, and its Liberty the timing of every later stage.
ifeq ($(BLOCK),hurley_sova_x4)
STAMP_INPUTS_floorplan += $(LANE_LEF)
STAMP_INPUTS_place += $(LANE_LIBS)
STAMP_INPUTS_cts += $(LANE_LIBS)
STAMP_INPUTS_grt += $(LANE_LIBS)
STAMP_INPUTS_route += $(LANE_LIBS)
STAMP_INPUTS_eco += $(LANE_LIBS)
STAMP_INPUTS_gds += $(LANE_LEF) $(LANE_GDS)
GDS_MERGE_ARGS = --macro-lef $(LANE_LEF) --macro-gds $(LANE_GDS)
endif

x4-floorplan: $(X4_SRC)/rtl/hurley_sova.sv $(SETUP) $(LANE_LEF)
	$(X4_TOP_MAKE) floorplan
x4-place: $(X4_SRC)/rtl/hurley_sova.sv $(SETUP) $(LANE_LEF)
	$(X4_TOP_MAKE) place picture
x4-timing: $(X4_SRC)/rtl/hurley_sova.sv $(SETUP) $(LANE_LEF) $(LANE_LIBS)
	$(X4_TOP_MAKE) timing levels-4_place

# clock tree, routing, the ECO stage, final netlist and the GDS with the lanes' own layout
x4-final: $(X4_SRC)/rtl/hurley_sova.sv $(SETUP) $(LANE_LEF) $(LANE_LIBS) $(LANE_GDS)
	$(X4_TOP_MAKE) final levels-8_eco

# Channel study: global route of the placed top level with the lanes as blocks, the load of the
# channel over each lane against its tracks, and the congestion map
x4-channel: $(X4_SRC)/rtl/hurley_sova.sv $(SETUP) $(LANE_LEF)
	$(X4_TOP_MAKE) channel

ifeq ($(BLOCK),hurley_sova_x4)
# setup and hold of a stage by the levels that each path joins (make levels-5_cts)
levels-%: $(FLOW_DIR)/reports/%_levels.txt ;
.PRECIOUS: $(FLOW_DIR)/reports/%_levels.txt
$(FLOW_DIR)/reports/%_levels.txt: $(FLOW_DIR)/%.odb flow/hurley_sova_x4/level_timing.tcl $(FLOW_COMMON)
	$(call run_logged,$(FLOW_ENV) STAGE=$* $(LAYPNR) flow/hurley_sova_x4/level_timing.tcl,$(FLOW_DIR)/logs/levels_$*.log)

.PHONY: channel
channel: $(FLOW_DIR)/reports/channel_usage.txt $(FLOW_DIR)/channel.png
$(FLOW_DIR)/reports/channel_usage.txt: $(FLOW_DIR)/4_place.odb flow/hurley_sova_x4/channel.tcl $(FLOW_COMMON)
	$(call run_logged,$(FLOW_ENV) $(LAYPNR) flow/hurley_sova_x4/channel.tcl,$(FLOW_DIR)/logs/channel.log)
$(FLOW_DIR)/channel.png: $(FLOW_DIR)/4_place.odb flow/hurley_sova_x4/channel_picture.tcl
	$(call run_logged,$(FLOW_ENV) DEF=$(FLOW_DIR)/4_place.def IMAGE=$@ IMAGE_WIDTH=1400 $(OPENROAD) \
	  flow/hurley_sova_x4/channel_picture.tcl,$(FLOW_DIR)/logs/channel_picture.log)
endif
