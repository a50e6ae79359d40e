# Hurley-SOVA build
# Every target works from a clean checkout; results go under build/.

SHELL := /bin/bash
PYTHON ?= python3
THREADS ?= 8

# the block's own variables: top, constraints, sign-off configuration
# BLOCK selects another level of the four-lane derivative (sova_lane, hurley_sova_x4), which
# x4/x4.mk builds by calling make again with BLOCK and BUILD set.
BLOCK ?= hurley_sova
include flow/$(BLOCK)/block.mk

.PHONY: all cases model-test bench function early ci signoff

all: place

# reference model and bench data
cases:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) model/test_model.py

# sign-off of the sources: lock, design, bench, coverage and mutants
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants

# the listed mutants that the sign-off command leaves undecided, proved to change no output
.PHONY: check-mutant-equivalence
check-mutant-equivalence:
	$(PYTHON) checks/mutant_equivalence.py --work $(BUILD)/checks/mutants

include tb/bench.mk
include tools/sim.mk
# own checks read the routed netlist
CHECK_NETLIST = $(FLOW_DIR)/final.v

include tools/tools.mk
include tools/checks.mk
include x4/x4.mk
include x4/views.mk

# The global-route stage rescales its estimate by the capacitance model.
STAMP_INPUTS_grt += flow/capacitance_model.py $(BLOCK_DIR)/capacitance_model.txt
# The route stage has OpenROAD extract the routed layout as sign-off does.
STAMP_INPUTS_route += flow/extract.tcl
STAMP_INPUTS_eco += flow/extract.tcl

# Global-route capacitance and WNS against a sign-off run's extraction and timing, by default
# those of CI's routed checks. A missed target fails unless signoff/pending lists it.
CORRELATE_SIGNOFF ?= build/signoff/routed
.PHONY: correlate correlation-bins capacitance-model guide-match track-neighbours
correlate: $(FLOW_DIR)/final.def
	$(PYTHON) flow/correlate.py --flow-dir $(FLOW_DIR) --signoff-dir $(CORRELATE_SIGNOFF) --setup $(SETUP_DIR)/setup.mk

# routed wires against the global-route guides, by layer and region
guide-match: $(FLOW_DIR)/reports/guide_match.txt
$(FLOW_DIR)/reports/guide_match.txt: $(FLOW_DIR)/final.def flow/guide_match.py flow/correlate.py
	$(PYTHON) flow/guide_match.py --guides $(FLOW_DIR)/6_grt.guide --def $(FLOW_DIR)/final.def \
	  --setup $(SETUP_DIR)/setup.mk --floorplan-log $(FLOW_DIR)/logs/1_floorplan.log \
	  --estimate $(FLOW_DIR)/6_grt_ss.spef --extracted $(CORRELATE_SIGNOFF)/parasitics/SS.spef --out $@

# capacitance per um of the long nets' wires by what lies on the next tracks
track-neighbours: $(FLOW_DIR)/final.def
	QT_QPA_PLATFORM=offscreen openroad -python -no_splash -exit flow/track_neighbours.py \
	  --odb $(CORRELATE_SIGNOFF)/layout/final.odb --spef $(CORRELATE_SIGNOFF)/parasitics/SS.spef \
	  --json $(FLOW_DIR)/reports/track_neighbours.json

# the nets that miss, by cause, layer, length, fanout and region
DEF_UNITS = $$(sed -n 's/^UNITS DISTANCE MICRONS \([0-9]*\).*/\1/p' $(FLOW_DIR)/6_grt.def)
correlation-bins: $(FLOW_DIR)/final.def
	$(PYTHON) flow/correlation_bins.py --flow-dir $(FLOW_DIR) --signoff-dir $(CORRELATE_SIGNOFF) \
	  --setup $(SETUP_DIR)/setup.mk --units $(DEF_UNITS)

# Fits $(BLOCK_DIR)/capacitance_model.txt anew to this layout's global route and a sign-off run's
# extraction of its routed layout. Commit the result with the run that it came from.
TECH_LEF = $$(sed -n 's/^SETUP_TECH_LEF := //p' $(SETUP_DIR)/setup.mk)
capacitance-model: $(FLOW_DIR)/final.def
	$(PYTHON) flow/capacitance_model.py fit --guides $(FLOW_DIR)/6_grt.guide \
	  --clock-nets $(FLOW_DIR)/6_grt_clock_nets.txt --tech-lef $(TECH_LEF) --units $(DEF_UNITS) \
	  --estimate $(FLOW_DIR)/6_grt_estimate_ss.spef --extracted $(CORRELATE_SIGNOFF)/parasitics/SS.spef \
	  --extracted-label $(notdir $(CORRELATE_SIGNOFF))/parasitics/SS.spef

# share of SLVT cells, the specification's leakage budget
.PHONY: check-slvt
check-slvt: $(CHECK_NETLIST)
	$(PYTHON) checks/slvt_share.py $(CHECK_NETLIST)

# the technology set-up against the installed platform
.PHONY: check-setup
check-setup: $(SETUP)
	$(PYTHON) checks/setup_check.py --setup $(SETUP_DIR)/setup.mk

# the hand-off views against the routed netlist and layout
.PHONY: check-views
check-views: views
	$(PYTHON) checks/views_check.py --netlist $(VIEW_DIR)/hurley_sova.v --def $(FLOW_DIR)/final.def \
	  --lef $(VIEW_DIR)/hurley_sova.lef --slow $(VIEW_DIR)/hurley_sova_ss.lib --fast $(VIEW_DIR)/hurley_sova_ff.lib

# continuous integration: each step runs, and the summary line counts them
# Groups run side by side, each its steps in order. The three-lane layout is built first, while
# the derivative's layout (the lane, then the top level, which reads the lane's views) and the
# sources of both (bench runs and the sign-off command's source checks) run beside it; once the
# three-lane layout is routed, its routed checks and its other checks run as two groups side by
# side. Inputs that the groups share are made first. The groups that build layouts keep the eight
# threads of the recorded runs, since a layout repeats exactly only at its thread count.
RELEASE_CI_SOURCE_STEPS := model-test bench function-ci check-mutant-equivalence
RELEASE_CI_LAYOUT_STEPS := synth place timing final
RELEASE_CI_ROUTED_STEPS := check-routed correlate
RELEASE_CI_CHECK_STEPS := check-floorplan early picture check-scan-shift check-reset-x check-slvt check-views \
                          check-equivalence
CI_STEPS := $(RELEASE_CI_SOURCE_STEPS) $(RELEASE_CI_LAYOUT_STEPS) $(RELEASE_CI_ROUTED_STEPS) $(RELEASE_CI_CHECK_STEPS)
X4_CI_LAYOUT_STEPS := $(X4_LAYOUT_STEPS)
X4_CI_SOURCE_STEPS := $(X4_SOURCE_STEPS)
CI_GROUPS := release_layout release_routed release_checks x4_layout sources
ci_group_steps_release_layout = $(RELEASE_CI_LAYOUT_STEPS)
ci_group_steps_release_routed = $(RELEASE_CI_ROUTED_STEPS)
ci_group_steps_release_checks = $(RELEASE_CI_CHECK_STEPS)
ci_group_steps_x4_layout = $(X4_CI_LAYOUT_STEPS)
ci_group_steps_sources = $(RELEASE_CI_SOURCE_STEPS) $(X4_CI_SOURCE_STEPS)
ci_group_threads_release_layout = 8
ci_group_threads_release_routed = 8
ci_group_threads_release_checks = 8
ci_group_threads_x4_layout = 8
ci_group_threads_sources = 3
# one group, with its log
ci_group_run = $(MAKE) --no-print-directory ci-group THREADS=$(ci_group_threads_$(1)) \
  CI_GROUP_STEPS="$(ci_group_steps_$(1))" > $(CI_LOG_DIR)/$(1).log 2>&1
CI_LOG_DIR := $(BUILD)/ci

.PHONY: function-ci check-routed ci-group $(addprefix ci-,$(CI_STEPS) $(X4_CI_LAYOUT_STEPS) $(X4_CI_SOURCE_STEPS))

function-ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

# legal macros, connected supplies, every net routed without a router violation, and no negative
# slack in any mode or corner, each unless signoff/pending lists it
check-routed: $(FLOW_DIR)/final.def $(FLOW_DIR)/final.v
	signoff run $(SIGNOFF_CONFIG) --only macros,grid,routing,slack --out build/signoff/routed

# the whole sign-off run and the own checks of every configuration, from a clean checkout to GDS,
# one sign-off run at a time: the three-lane block, then the derivative's lane and top level, and
# the own checks across the derivative's levels. SIGNOFF_ARGS, LANE_SIGNOFF_ARGS and
# X4_SIGNOFF_ARGS pass options to the runs (--record writes a configuration's figures to
# runs/signoff.csv).
signoff: final lane-views x4-final
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS); status=$$?; \
	$(MAKE) --no-print-directory check-floorplan check-scan-shift check-reset-x check-slvt check-views check-equivalence \
	  check-mutant-equivalence correlate \
	  CORRELATE_SIGNOFF=build/signoff/hurley_sova || status=1; \
	signoff run $(LANE_CONFIG) $(LANE_SIGNOFF_ARGS) || status=1; \
	signoff run $(X4_CONFIG) $(X4_SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory x4-checks || status=1; \
	exit $$status

$(addprefix ci-,$(CI_STEPS) $(X4_CI_LAYOUT_STEPS) $(X4_CI_SOURCE_STEPS)): ci-%:
	@echo "=== $*"
	@$(MAKE) --no-print-directory $* && echo "STEP PASS $*" || { echo "STEP FAIL $*"; exit 1; }

# one group's steps in order, each run even when an earlier one failed
ci-group:
	@for step in $(CI_GROUP_STEPS); do \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory ci-$$step; \
	  echo "step $$step took $$(( $$(date +%s) - start )) s"; \
	done

ci:
	@$(MAKE) --no-print-directory setup x4-src
	@mkdir -p $(CI_LOG_DIR); start=$$(date +%s); \
	{ $(call ci_group_run,release_layout); \
	  $(call ci_group_run,release_routed) & $(call ci_group_run,release_checks) & wait; } & \
	$(call ci_group_run,x4_layout) & \
	$(call ci_group_run,sources) & \
	wait; \
	for group in $(CI_GROUPS); do echo "##### group $$group"; cat $(CI_LOG_DIR)/$$group.log; done; \
	passed=$$(cat $(addprefix $(CI_LOG_DIR)/,$(addsuffix .log,$(CI_GROUPS))) | grep -c '^STEP PASS'); \
	failed=$$(cat $(addprefix $(CI_LOG_DIR)/,$(addsuffix .log,$(CI_GROUPS))) | grep -c '^STEP FAIL'); \
	steps=$(words $(CI_STEPS) $(X4_CI_LAYOUT_STEPS) $(X4_CI_SOURCE_STEPS)); \
	echo "$$passed passed, $$failed failed of $$steps steps in $$(( $$(date +%s) - start )) s"; \
	[ $$failed -eq 0 ] && [ $$passed -eq $$steps ]
