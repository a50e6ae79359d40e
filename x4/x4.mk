# The four-lane derivative: the three-lane block's function with LANES = 4, built in two levels.
# The lane sova_lane is hardened once and placed four times by the top level hurley_sova_x4.
# Its sources are a copy of rtl/, tb/ and model/ with the patches under x4/ applied. Each level is
# built by make called again with BLOCK and BUILD set.

X4_BUILD := build/x4
X4_SRC := $(X4_BUILD)/src
X4_PATCHES := $(sort $(wildcard x4/*.patch))
LANE_CONFIG := signoff/sova_lane.toml
X4_CONFIG := signoff/hurley_sova_x4.toml
LANE_MAKE = $(MAKE) --no-print-directory BLOCK=sova_lane BUILD=$(X4_BUILD)/lane SETUP_DIR=$(SETUP_DIR) THREADS=$(THREADS)
X4_MAKE = $(MAKE) --no-print-directory BLOCK=hurley_sova_x4 BUILD=$(X4_BUILD)/top SETUP_DIR=$(SETUP_DIR) THREADS=$(THREADS)

.PHONY: x4-src x4-bench x4-target-bench lane-synth x4-synth

# the derivative's sources, made again when a patch or a copied file changes
x4-src: $(X4_SRC)/rtl/hurley_sova.sv
X4_COPIED := $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv model/*.py))
STAMP_INPUTS_x4_src = $(X4_PATCHES) $(X4_COPIED) x4/x4.mk
$(X4_SRC)/rtl/hurley_sova.sv: $(call stamp,x4_src)
	rm -rf $(X4_SRC)
	mkdir -p $(X4_SRC)
	cp --parents $(X4_COPIED) $(X4_SRC)/
	for patch in $(X4_PATCHES); do \
	  patch -p1 -s -d $(X4_SRC) --no-backup-if-mismatch < $$patch || { echo "x4: $$patch does not apply"; exit 1; }; \
	done

# the three-lane bench on the derivative's RTL
X4_BENCH_RUNS ?= $(BENCH_RUNS)
x4-bench: $(X4_SRC)/rtl/hurley_sova.sv
	$(MAKE) --no-print-directory bench BENCH_BUILD=$(X4_BUILD)/bench BENCH_RUNS="$(X4_BENCH_RUNS)" \
	  BENCH_SOURCES="$$(echo $(X4_SRC)/rtl/*.sv $(X4_SRC)/tb/models/*.sv x4/models/*.sv $(X4_SRC)/tb/*.sv)"

# the target testbench, a second bench of the top level
X4_TARGET_RUNS ?= steady gaps.2
x4-target-bench: $(X4_SRC)/rtl/hurley_sova.sv
	$(MAKE) --no-print-directory bench BENCH_TOP=target_tb BENCH_BUILD=$(X4_BUILD)/target_bench BENCH_RUNS="$(X4_TARGET_RUNS)" \
	  BENCH_SOURCES="$$(echo $(X4_SRC)/rtl/*.sv $(X4_SRC)/tb/models/*.sv x4/models/*.sv x4/tb/target_tb.sv)"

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

X4_SOURCE_STEPS := x4-bench x4-target-bench x4-function-ci lane-function-ci
X4_LAYOUT_STEPS := lane-synth lane-place lane-early lane-final lane-check-routed lane-views \
                   x4-synth x4-place x4-early x4-final x4-check-routed x4-check-floorplan x4-check-equivalence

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
LANE_CLOCK = $(LANE_VIEW_DIR)/sova_lane_ss_clock.txt
X4_TOP_MAKE = $(X4_MAKE) LANE_VIEW_DIR=$(LANE_VIEW_DIR)

.PHONY: x4-standin x4-floorplan x4-place x4-timing x4-channel x4-final

x4-standin: $(LANE_STANDIN)/sova_lane.lef
$(LANE_STANDIN)/sova_lane.lef: flow/hurley_sova_x4/lane_standin.py $(X4_SRC)/rtl/hurley_sova.sv
	python3 flow/hurley_sova_x4/lane_standin.py --rtl $(X4_SRC)/rtl/sova_lane.sv --out $@

# The lane's abstract shapes the floorplan, and its Liberty the timing of every later stage.
ifeq ($(BLOCK),hurley_sova_x4)
STAMP_INPUTS_floorplan += $(LANE_LEF)
STAMP_INPUTS_place += $(LANE_LIBS) $(LANE_BUDGET_LIB)
STAMP_INPUTS_cts += $(LANE_LIBS) $(LANE_BUDGET_LIB) $(LANE_CLOCK) flow/hurley_sova_x4/lanes.tcl
STAMP_INPUTS_grt += $(LANE_LIBS) $(LANE_BUDGET_LIB)
STAMP_INPUTS_route += $(LANE_LIBS) $(LANE_BUDGET_LIB)
STAMP_INPUTS_eco += $(LANE_LIBS) $(LANE_BUDGET_LIB) $(LANE_CLOCK) flow/hurley_sova_x4/lanes.tcl
$(foreach stage,place cts grt route eco,$(call layout_stamp,$(stage))): $(LANE_BUDGET_LIB)
$(LANE_BUDGET_LIB): $(LANE_VIEW_DIR)/sova_lane_ss.lib $(LANE_CLOCK) $(LANE_CONFIG) constraints/sova_lane/func.sdc \
    flow/hurley_sova_x4/lane_budget_model.py
	mkdir -p $(dir $@)
	$(PYTHON) flow/hurley_sova_x4/lane_budget_model.py --lib $(LANE_VIEW_DIR)/sova_lane_ss.lib --config $(LANE_CONFIG) \
	  --sdc constraints/sova_lane/func.sdc --clock $(LANE_CLOCK) --out $@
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

# the top level's reports by level and the channel study (make levels-STAGE, make channel)
include tools/x4.mk

# own checks across the levels
# Each level's netlist, parasitics and report are those of its sign-off run (build/signoff/NAME);
# while no run exists, the flow's final netlist and extraction stand in, and what needs a report
# fails. X4_LANE_DIR and X4_TOP_DIR may point at another build of the levels.
X4_LANE_DIR ?= $(X4_BUILD)/lane
X4_TOP_DIR ?= $(X4_BUILD)/top
LANE_SIGNOFF_DIR ?= build/signoff/sova_lane
X4_SIGNOFF_DIR ?= build/signoff/hurley_sova_x4
X4_CHECK_DIR ?= $(X4_BUILD)/checks
X4_LANE_NETLIST ?= $(firstword $(wildcard $(LANE_SIGNOFF_DIR)/layout/final.v) $(X4_LANE_DIR)/flow/final.v)
X4_TOP_NETLIST ?= $(firstword $(wildcard $(X4_SIGNOFF_DIR)/layout/final.v) $(X4_TOP_DIR)/flow/final.v)
X4_LANE_REPORT ?= $(LANE_SIGNOFF_DIR)/report.json
X4_TOP_REPORT ?= $(X4_SIGNOFF_DIR)/report.json
# a level's extraction at a corner (SS or FF), or the flow's
level_spef = $$(f=$(1)/parasitics/$(3).spef; [ -f $$f ] || f=$(2)/flow/8_eco.spef; echo $$f)
X4_PARASITICS ?=

.PHONY: x4-checks x4-flat-timing x4-budgets x4-check-scan-shift x4-check-reset-x x4-check-slvt x4-check-ir \
  x4-check-floorplan x4-correlate

# flat timing of both levels linked, each mode at SS and FF, one session each
x4-flat-timing:
	@mkdir -p $(X4_CHECK_DIR)/flat
	@status=0; \
	for session in func:ss func:ff shift:ss shift:ff; do \
	  mode=$${session%:*}; corner=$${session#*:}; upper=$$(echo $$corner | tr a-z A-Z); \
	  SETUP_DIR=$(SETUP_DIR) MODE=$$mode CORNER=$$corner MODE_SDC=constraints/$$mode.sdc \
	    TOP_NETLIST=$(X4_TOP_NETLIST) LANE_NETLIST=$(X4_LANE_NETLIST) PARASITICS=$(X4_PARASITICS) \
	    TOP_SPEF=$(call level_spef,$(X4_SIGNOFF_DIR),$(X4_TOP_DIR),$$upper) \
	    LANE_SPEF=$(call level_spef,$(LANE_SIGNOFF_DIR),$(X4_LANE_DIR),$$upper) \
	    LANE_REPORT=$(X4_LANE_REPORT) TOP_REPORT=$(X4_TOP_REPORT) OUT=$(X4_CHECK_DIR)/flat/$${mode}_$$corner \
	    timeout $(CHECK_TIMEOUT) sta -no_splash -threads $(CHECK_THREADS) -exit checks/flat_timing.tcl \
	    > $(X4_CHECK_DIR)/flat/$${mode}_$$corner.log 2>&1 || status=1; \
	  grep -E '^(FAIL|flat timing)' $(X4_CHECK_DIR)/flat/$${mode}_$$corner.log \
	    || { echo "flat timing $$mode $$upper: FAIL (the session stopped, see $(X4_CHECK_DIR)/flat/$${mode}_$$corner.log)"; status=1; }; \
	done; \
	exit $$status

# the lane's port budgets against the top level's timing with the lane's Liberty model
x4-budgets:
	@mkdir -p $(X4_CHECK_DIR)
	@status=0; \
	for corner in ss ff; do \
	  upper=$$(echo $$corner | tr a-z A-Z); \
	  $(PYTHON) checks/budgets.py --corner $$corner --setup-dir $(SETUP_DIR) --top-netlist $(X4_TOP_NETLIST) \
	    --top-spef $(if $(X4_PARASITICS),$(X4_PARASITICS),$(call level_spef,$(X4_SIGNOFF_DIR),$(X4_TOP_DIR),$$upper)) \
	    --lane-lib $(X4_LANE_DIR)/views/sova_lane_$$corner.lib --lane-report $(X4_LANE_REPORT) \
	    --out $(X4_CHECK_DIR)/budgets --threads $(CHECK_THREADS) > $(X4_CHECK_DIR)/budgets_$$corner.txt || status=1; \
	  grep -E '^(lane |g_lane|budgets: |FAIL|budgets [SF])' $(X4_CHECK_DIR)/budgets_$$corner.txt | head -40; \
	done; \
	exit $$status

# scan shift through all 64 chains of the linked netlists, the lane's 12 chains in each instance
X4_LANE_CHAINS ?= $(X4_LANE_DIR)/flow/reports/scan_chains.txt
X4_TOP_CHAINS ?= $(X4_TOP_DIR)/flow/reports/scan_chains.txt
x4-check-scan-shift:
	$(MAKE) --no-print-directory -f tools/checks.mk check-scan-shift CHECK_NETLIST=$(X4_TOP_NETLIST) \
	  SCAN_CHAINS=$(X4_TOP_CHAINS) CHECK_DIR=$(X4_CHECK_DIR) \
	  SCAN_PREPARE_ARGS="--lane-netlist $(X4_LANE_NETLIST) --lane-chains $(X4_LANE_CHAINS) --lane-stages 2"

# control outputs known after reset, on the derivative's RTL (LANES = 4 by its default)
X4_RESET_RTL ?= $(X4_SRC)/rtl/*.sv x4/models/*.sv
x4-check-reset-x:
	$(MAKE) --no-print-directory -f tools/checks.mk check-reset-x RESET_RTL="$(X4_RESET_RTL)" CHECK_DIR=$(X4_CHECK_DIR)

# SLVT share of all cells of both levels, the lane counted for each instance
x4-check-slvt:
	$(PYTHON) checks/slvt_share.py $(X4_TOP_NETLIST) $(X4_LANE_NETLIST)

# the top level's drop at each lane's supply pins plus the lane's own, per rail
x4-check-ir:
	$(PYTHON) checks/ir_levels.py --top-dir $(X4_SIGNOFF_DIR) --lane-dir $(LANE_SIGNOFF_DIR) --out $(X4_CHECK_DIR)/ir_levels.txt

# both correlation targets at each level, against its own sign-off run
x4-correlate:
	@status=0; \
	for level in sova_lane:$(X4_LANE_DIR):$(LANE_SIGNOFF_DIR) hurley_sova_x4:$(X4_TOP_DIR):$(X4_SIGNOFF_DIR); do \
	  IFS=: read -r name dir signoff <<< "$$level"; \
	  echo "== $$name"; \
	  $(PYTHON) flow/correlate.py --level $$name --flow-dir $$dir/flow --signoff-dir $$signoff --setup $(SETUP_DIR)/setup.mk \
	    --report $(X4_CHECK_DIR)/correlation_$$name.txt || status=1; \
	done; \
	exit $$status

# both levels' routed layouts against their floorplan and scan targets
X4_LANE_SETTINGS ?= flow/sova_lane/settings.tcl
X4_TOP_SETTINGS ?= flow/hurley_sova_x4/settings.tcl
X4_FLOORPLAN_ENV = SETUP_DIR=$(SETUP_DIR) LANE_VIEW_DIR=$(X4_LANE_DIR)/views LANE_LEF=$(X4_LANE_DIR)/views/sova_lane.lef \
  LANE_DEF=$(X4_LANE_DIR)/flow/final.def
x4-check-floorplan:
	@status=0; \
	echo "== sova_lane"; \
	LEVEL=lane DEF=$(X4_LANE_DIR)/flow/final.def SETTINGS=$(X4_LANE_SETTINGS) $(X4_FLOORPLAN_ENV) \
	  $(OPENROAD) checks/levels_floorplan.tcl 2>&1 | grep -E '^(PASS|FAIL|levels floorplan)'; \
	[ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	echo "== hurley_sova_x4"; \
	LEVEL=top DEF=$(X4_TOP_DIR)/flow/final.def SETTINGS=$(X4_TOP_SETTINGS) $(X4_FLOORPLAN_ENV) \
	  $(OPENROAD) checks/levels_floorplan.tcl 2>&1 | grep -E '^(PASS|FAIL|levels floorplan)'; \
	[ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	exit $$status

# every own check across the levels, each run whatever the others gave
X4_CHECKS := x4-flat-timing x4-budgets x4-check-scan-shift x4-check-reset-x x4-check-slvt x4-check-ir \
  x4-check-floorplan x4-check-equivalence x4-correlate
x4-checks:
	@passed=0; failed=0; \
	for check in $(X4_CHECKS); do \
	  echo "=== $$check"; \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "CHECK FAIL $$check"; fi; \
	done; \
	echo "x4 checks: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
include x4/correlation.mk
