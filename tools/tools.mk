# Synthesis (gatesyn) and layout (laypnr) rules, included by the top Makefile

LANES ?= 3
THREADS ?= 8
ASAP7_VT ?= LVT RVT
SYNTH_EFFORT ?= medium
BUILD ?= build
SETUP_DIR ?= $(BUILD)/setup
SYNTH_DIR ?= $(BUILD)/synth
FLOW_DIR ?= $(BUILD)/flow
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
FUNC_SDC ?= constraints/func.sdc
SIGNOFF_CONFIG ?= signoff/hurley_sova.toml

NETLIST := $(SYNTH_DIR)/hurley_sova.v
SETUP := $(SETUP_DIR)/setup.tcl
FLOW_COMMON := flow/common.tcl flow/settings.tcl $(SETUP)
FLOW_ENV := SETUP_DIR=$(SETUP_DIR) FLOW_DIR=$(FLOW_DIR) NETLIST=$(NETLIST) SDC=$(FUNC_SDC)
LAYPNR := laypnr -threads $(THREADS) -no_splash -exit
OPENROAD := QT_QPA_PLATFORM=offscreen openroad -no_splash -exit
run_logged = $(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }

.PHONY: setup synth floorplan place timing picture check-floorplan early setup-always FORCE

# Each stage depends on a stamp that is rewritten only when the content of its inputs changes,
# so a fresh checkout or a touched file with the same content redoes nothing.
STAMP_DIR := $(BUILD)/stamps
stamp = $(STAMP_DIR)/$(1).sha
$(STAMP_DIR)/%.sha: FORCE
	@mkdir -p $(STAMP_DIR)
	@sha256sum $(STAMP_INPUTS_$*) > $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@

# technology set-up, rewritten only where it changes
setup: $(SETUP)
$(SETUP): setup-always
	python3 flow/make_setup.py --vt "$(ASAP7_VT)" --out $(SETUP_DIR)

# synthesis
synth: $(NETLIST)
STAMP_INPUTS_synth = $(RTL_FILES) tools/synth.tcl $(FUNC_SDC) constraints/netlist_trace.tcl $(SETUP) $(SETUP_DIR)/synth_dont_use.txt
$(call stamp,synth): $(SETUP)
$(NETLIST): $(call stamp,synth)
	mkdir -p $(SYNTH_DIR)
	printf '%s\n' $(abspath $(RTL_FILES)) > $(SYNTH_DIR)/files.f
	cp $(FUNC_SDC) constraints/netlist_trace.tcl $(SYNTH_DIR)/
	$(call run_logged,SETUP_DIR=$(SETUP_DIR) SYNTH_DIR=$(SYNTH_DIR) SYNTH_SDC=$(SYNTH_DIR)/$(notdir $(FUNC_SDC)) \
	  SYNTH_FILES=$(SYNTH_DIR)/files.f LANES=$(LANES) THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  gatesyn tools/synth.tcl,$(SYNTH_DIR)/synth.log)
	grep -h "FLOW-040" $(SYNTH_DIR)/synth.log

# layout stages
floorplan: $(FLOW_DIR)/3_pdn.odb
place: $(FLOW_DIR)/4_place.odb
timing: $(FLOW_DIR)/reports/placed_timing.txt

STAMP_INPUTS_floorplan = $(NETLIST) flow/floorplan.tcl $(FLOW_COMMON) $(FUNC_SDC) constraints/netlist_trace.tcl
$(call stamp,floorplan): $(NETLIST)
$(FLOW_DIR)/1_floorplan.odb: $(call stamp,floorplan)
	mkdir -p $(FLOW_DIR)/logs
	$(call run_logged,$(FLOW_ENV) $(LAYPNR) flow/floorplan.tcl,$(FLOW_DIR)/logs/1_floorplan.log)

STAMP_INPUTS_scan_swap = $(FLOW_DIR)/1_floorplan.def flow/scan_swap.tcl $(FLOW_COMMON)
$(call stamp,scan_swap): $(FLOW_DIR)/1_floorplan.odb
$(FLOW_DIR)/2_scan_swap.odb: $(call stamp,scan_swap)
	$(call run_logged,$(FLOW_ENV) $(LAYPNR) flow/scan_swap.tcl,$(FLOW_DIR)/logs/2_scan_swap.log)

STAMP_INPUTS_pdn = $(FLOW_DIR)/2_scan_swap.def flow/pdn.tcl $(FLOW_COMMON)
$(call stamp,pdn): $(FLOW_DIR)/2_scan_swap.odb
$(FLOW_DIR)/3_pdn.odb: $(call stamp,pdn)
	$(call run_logged,$(FLOW_ENV) $(LAYPNR) flow/pdn.tcl,$(FLOW_DIR)/logs/3_pdn.log)

STAMP_INPUTS_place = $(FLOW_DIR)/3_pdn.def flow/place.tcl flow/scan_stitch.tcl $(FLOW_COMMON) $(FUNC_SDC)
$(call stamp,place): $(FLOW_DIR)/3_pdn.odb
$(FLOW_DIR)/4_place.odb: $(call stamp,place)
	$(call run_logged,$(FLOW_ENV) $(LAYPNR) flow/place.tcl,$(FLOW_DIR)/logs/4_place.log)

$(FLOW_DIR)/reports/placed_timing.txt: $(FLOW_DIR)/4_place.odb flow/report_timing.tcl $(FLOW_COMMON)
	$(call run_logged,$(FLOW_ENV) $(LAYPNR) flow/report_timing.tcl,$(FLOW_DIR)/logs/5_timing.log)

# picture and checks
picture: $(FLOW_DIR)/placed.png
$(FLOW_DIR)/placed.png: $(FLOW_DIR)/4_place.odb flow/picture.tcl
	$(call run_logged,$(FLOW_ENV) DEF=$(FLOW_DIR)/4_place.def IMAGE=$@ $(OPENROAD) flow/picture.tcl,$(FLOW_DIR)/logs/picture.log)

check-floorplan: $(FLOW_DIR)/4_place.odb
	SETUP_DIR=$(SETUP_DIR) DEF=$(FLOW_DIR)/4_place.def $(OPENROAD) checks/floorplan_check.tcl

early: $(FLOW_DIR)/4_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/4_place.def
