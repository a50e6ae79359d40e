# Synthesis (gatesyn) and layout (laypnr) rules, included by the top Makefile after the block's
# own variables (TOP, BLOCK_DIR, RTL_FILES, SYNTH_PARAMETERS, the constraints)

THREADS ?= 8
ASAP7_VT ?= LVT RVT
SYNTH_EFFORT ?= medium
BUILD ?= build
SETUP_DIR ?= $(BUILD)/setup
SYNTH_DIR ?= $(BUILD)/synth
FLOW_DIR ?= $(BUILD)/flow

NETLIST := $(SYNTH_DIR)/$(TOP).v
SETUP := $(SETUP_DIR)/setup.tcl
FLOW_COMMON := flow/common.tcl $(BLOCK_DIR)/settings.tcl $(wildcard $(BLOCK_DIR)/layer_rc.tcl) $(SETUP)
FLOW_ENV := SETUP_DIR=$(SETUP_DIR) FLOW_DIR=$(FLOW_DIR) BLOCK_DIR=$(BLOCK_DIR) TOP=$(TOP) NETLIST=$(NETLIST) \
  SDC=$(FUNC_SDC)
LAYPNR := laypnr -threads $(THREADS) -no_splash -exit
OPENROAD := QT_QPA_PLATFORM=offscreen openroad -no_splash -exit
run_logged = $(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }

.PHONY: setup synth floorplan place timing picture check-floorplan early setup-always FORCE \
  cts grt route eco final gds views

# Each stage depends on a stamp that is rewritten only when the content of its inputs changes,
# so a fresh checkout or a touched file with the same content redoes nothing.
# The layout stamps stay in their flow folder, so that a trial folder keeps its own. Each make
# call writes its own temporary file, since parallel builds can share a stamp.
STAMP_DIR := $(BUILD)/stamps
LAYOUT_STAMP_DIR := $(FLOW_DIR)/stamps
stamp = $(STAMP_DIR)/$(1).sha
layout_stamp = $(LAYOUT_STAMP_DIR)/$(1).sha
$(STAMP_DIR)/%.sha: FORCE
	@mkdir -p $(STAMP_DIR)
	@new=$@.$$$$.new; sha256sum $(STAMP_INPUTS_$*) > $$new && { cmp -s $$new $@ && rm -f $$new || mv $$new $@; }
$(LAYOUT_STAMP_DIR)/%.sha: FORCE
	@mkdir -p $(LAYOUT_STAMP_DIR)
	@new=$@.$$$$.new; sha256sum $(STAMP_INPUTS_$*) > $$new && { cmp -s $$new $@ && rm -f $$new || mv $$new $@; }

# technology set-up, rewritten only where it changes
setup: $(SETUP)
$(SETUP): setup-always
	python3 flow/make_setup.py --vt "$(ASAP7_VT)" --out $(SETUP_DIR)

# synthesis
synth: $(NETLIST)
STAMP_INPUTS_synth = $(RTL_FILES) tools/synth.tcl $(FUNC_SDC) $(NETLIST_TRACE) $(SETUP) $(SETUP_DIR)/synth_dont_use.txt \
  flow/register_names.py $(CELL_MODELS)
$(call stamp,synth): $(SETUP)
$(NETLIST): $(call stamp,synth)
	mkdir -p $(SYNTH_DIR)
	printf '%s\n' $(abspath $(RTL_FILES)) > $(SYNTH_DIR)/files.f
	cp $(FUNC_SDC) $(NETLIST_TRACE) $(SYNTH_DIR)/
	python3 flow/register_names.py --top $(TOP) $(addprefix -G ,$(SYNTH_PARAMETERS)) $(addprefix --cell ,$(CELL_MODELS)) \
	  $(addprefix --blackbox ,$(SYNTH_BLACKBOXES)) \
	  --out $(SYNTH_DIR)/register_names.txt $(RTL_FILES)
	$(call run_logged,SETUP_DIR=$(SETUP_DIR) SYNTH_DIR=$(SYNTH_DIR) SYNTH_SDC=$(SYNTH_DIR)/$(notdir $(FUNC_SDC)) \
	  SYNTH_FILES=$(SYNTH_DIR)/files.f REGISTER_NAMES=$(SYNTH_DIR)/register_names.txt TOP=$(TOP) \
	  SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES)" SYNTH_DONT_TOUCH="$(SYNTH_DONT_TOUCH)" THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  gatesyn tools/synth.tcl,$(SYNTH_DIR)/synth.log)
	grep -h "FLOW-040" $(SYNTH_DIR)/synth.log

# layout stages
floorplan: $(FLOW_DIR)/3_pdn.odb
place: $(FLOW_DIR)/4_place.odb
timing: $(FLOW_DIR)/reports/placed_timing.txt

STAMP_INPUTS_floorplan = $(NETLIST) flow/floorplan.tcl $(BLOCK_DIR)/floorplan.tcl $(FLOW_COMMON) $(FUNC_SDC) $(NETLIST_TRACE)
$(call layout_stamp,floorplan): $(NETLIST)
$(FLOW_DIR)/1_floorplan.odb: $(call layout_stamp,floorplan)
	mkdir -p $(FLOW_DIR)/logs
	$(call run_logged,$(FLOW_ENV) $(LAYPNR) flow/floorplan.tcl,$(FLOW_DIR)/logs/1_floorplan.log)

STAMP_INPUTS_scan_swap = $(FLOW_DIR)/1_floorplan.def flow/scan_swap.tcl $(FLOW_COMMON)
$(call layout_stamp,scan_swap): $(FLOW_DIR)/1_floorplan.odb
$(FLOW_DIR)/2_scan_swap.odb: $(call layout_stamp,scan_swap)
	$(call run_logged,$(FLOW_ENV) $(LAYPNR) flow/scan_swap.tcl,$(FLOW_DIR)/logs/2_scan_swap.log)

STAMP_INPUTS_pdn = $(FLOW_DIR)/2_scan_swap.def flow/pdn.tcl $(FLOW_COMMON)
$(call layout_stamp,pdn): $(FLOW_DIR)/2_scan_swap.odb
$(FLOW_DIR)/3_pdn.odb: $(call layout_stamp,pdn)
	$(call run_logged,$(FLOW_ENV) $(LAYPNR) flow/pdn.tcl,$(FLOW_DIR)/logs/3_pdn.log)

STAMP_INPUTS_place = $(FLOW_DIR)/3_pdn.def flow/place.tcl flow/scan_stitch.tcl $(FLOW_COMMON) $(FUNC_SDC)
$(call layout_stamp,place): $(FLOW_DIR)/3_pdn.odb
$(FLOW_DIR)/4_place.odb: $(call layout_stamp,place)
	$(call run_logged,$(FLOW_ENV) $(LAYPNR) flow/place.tcl,$(FLOW_DIR)/logs/4_place.log)

# clock tree, routing and the final files
# CTS_ARGS bounds the skew that laypnr's tree builder would otherwise spend on timing.
CTS_ARGS ?= -max_skew 40
cts: $(FLOW_DIR)/5_cts.odb
grt: $(FLOW_DIR)/6_grt.odb
route: $(FLOW_DIR)/7_route.odb
eco: $(FLOW_DIR)/8_eco.odb
gds: $(FLOW_DIR)/final.gds
final: $(FLOW_DIR)/final.v $(FLOW_DIR)/final.gds $(FLOW_DIR)/routed.png

STAMP_INPUTS_cts = $(FLOW_DIR)/4_place.def flow/cts.tcl $(BLOCK_DIR)/clock.tcl $(FLOW_COMMON) $(FUNC_SDC)
$(call layout_stamp,cts): $(FLOW_DIR)/4_place.odb
$(FLOW_DIR)/5_cts.odb: $(call layout_stamp,cts)
	$(call run_logged,$(FLOW_ENV) CTS_ARGS="$(CTS_ARGS)" $(LAYPNR) flow/cts.tcl,$(FLOW_DIR)/logs/5_cts.log)

STAMP_INPUTS_grt = $(FLOW_DIR)/5_cts.def flow/global_route.tcl $(FLOW_COMMON) $(FUNC_SDC)
$(call layout_stamp,grt): $(FLOW_DIR)/5_cts.odb
$(FLOW_DIR)/6_grt.odb: $(call layout_stamp,grt)
	$(call run_logged,$(FLOW_ENV) $(LAYPNR) flow/global_route.tcl,$(FLOW_DIR)/logs/6_grt.log)

STAMP_INPUTS_route = $(FLOW_DIR)/6_grt.def flow/route.tcl $(FLOW_COMMON) $(FUNC_SDC)
$(call layout_stamp,route): $(FLOW_DIR)/6_grt.odb
$(FLOW_DIR)/7_route.odb: $(call layout_stamp,route)
	$(call run_logged,$(FLOW_ENV) $(LAYPNR) flow/route.tcl,$(FLOW_DIR)/logs/7_route.log)

# ECO on the routed design. laypnr's repair moves cells off late paths and sagging rails, and
# pads hold ends that already meet the margin; on a routed design only new and resized cells
# should move, and only the ends that miss should change.
ECO_REPAIR_ARGS ?= -skip_cell_moves -skip_placing_again
ECO_HOLD_ARGS ?= -hold_missed_only
STAMP_INPUTS_eco = $(FLOW_DIR)/7_route.def flow/eco.tcl $(BLOCK_DIR)/eco.tcl $(FLOW_COMMON) $(FUNC_SDC)
$(call layout_stamp,eco): $(FLOW_DIR)/7_route.odb
$(FLOW_DIR)/8_eco.odb $(FLOW_DIR)/final.def &: $(call layout_stamp,eco)
	$(call run_logged,$(FLOW_ENV) ECO_REPAIR_ARGS="$(ECO_REPAIR_ARGS)" ECO_HOLD_ARGS="$(ECO_HOLD_ARGS)" \
	  $(LAYPNR) flow/eco.tcl,$(FLOW_DIR)/logs/8_eco.log)

STAMP_INPUTS_netlist = $(FLOW_DIR)/final.def flow/finish.tcl $(FLOW_COMMON)
$(call layout_stamp,netlist): $(FLOW_DIR)/8_eco.odb
$(FLOW_DIR)/final.v: $(call layout_stamp,netlist)
	$(call run_logged,$(FLOW_ENV) $(LAYPNR) flow/finish.tcl,$(FLOW_DIR)/logs/9_final.log)

# GDS_ARGS names another top cell than the merge script's default (--top), and GDS_MERGE_ARGS
# the abstracts and layouts of hardened blocks (--macro-lef, --macro-gds).
GDS_ARGS ?=
GDS_MERGE_ARGS ?=
STAMP_INPUTS_gds = $(FLOW_DIR)/final.def flow/merge_gds.py $(SETUP)
$(call layout_stamp,gds): $(FLOW_DIR)/final.def
$(FLOW_DIR)/final.gds: $(call layout_stamp,gds)
	$(call run_logged,python3 flow/merge_gds.py --setup $(SETUP_DIR)/setup.mk --def $(FLOW_DIR)/final.def \
	  --out $@ $(GDS_ARGS) $(GDS_MERGE_ARGS),$(FLOW_DIR)/logs/9_gds.log)

$(FLOW_DIR)/routed.png: $(FLOW_DIR)/final.def flow/picture.tcl
	$(call run_logged,$(FLOW_ENV) DEF=$(FLOW_DIR)/final.def IMAGE=$@ IMAGE_WIDTH=2200 $(OPENROAD) flow/picture.tcl,$(FLOW_DIR)/logs/routed_picture.log)

# Hand-off views: abstract LEF and a timing model a corner, each corner in a session of its own,
# beside copies of the routed netlist, GDS, parasitics and constraints.
# VIEW_CORNERS are the corners with a timing model, VIEW_SCRIPTS the block's own scripts that
# views.tcl runs, and VIEW_ENV the block's own environment for those sessions.
VIEW_DIR ?= $(BUILD)/views
VIEW_CORNERS ?= ss ff
VIEW_SCRIPTS ?=
VIEW_CONSTRAINT_COPIES := $(addprefix $(VIEW_DIR)/,$(notdir $(VIEW_CONSTRAINTS)))
VIEW_COPIES := $(VIEW_DIR)/$(TOP).v $(VIEW_DIR)/$(TOP).gds $(VIEW_DIR)/$(TOP).spef $(VIEW_CONSTRAINT_COPIES)
views: $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(TOP)_$(corner).lib) $(VIEW_DIR)/$(TOP).lef $(VIEW_COPIES)
STAMP_INPUTS_views = $(FLOW_DIR)/final.def flow/views.tcl $(VIEW_SDC) $(FLOW_COMMON) $(VIEW_SCRIPTS)
$(call layout_stamp,views): $(FLOW_DIR)/8_eco.odb
$(VIEW_DIR)/$(TOP)_%.lib: $(call layout_stamp,views)
	mkdir -p $(VIEW_DIR)
	$(call run_logged,$(FLOW_ENV) $(VIEW_ENV) CORNER=$* VIEW_DIR=$(VIEW_DIR) VIEW_SDC=$(VIEW_SDC) $(LAYPNR) flow/views.tcl,$(VIEW_DIR)/views_$*.log)
$(VIEW_DIR)/$(TOP).lef: $(VIEW_DIR)/$(TOP)_ss.lib
$(VIEW_DIR)/$(TOP).v: $(FLOW_DIR)/final.v
	mkdir -p $(VIEW_DIR) && cp $< $@
$(VIEW_DIR)/$(TOP).gds: $(FLOW_DIR)/final.gds
	mkdir -p $(VIEW_DIR) && cp $< $@
$(VIEW_DIR)/$(TOP).spef: $(FLOW_DIR)/8_eco.odb
	mkdir -p $(VIEW_DIR) && cp $(FLOW_DIR)/8_eco.spef $@
$(VIEW_CONSTRAINT_COPIES): $(VIEW_CONSTRAINTS)
	mkdir -p $(VIEW_DIR) && cp $(filter %/$(notdir $@),$(VIEW_CONSTRAINTS)) $@

# Early views of a placed or clock-tree stage (VIEW_EARLY_STAGE), timed on placement estimates, for
# a level above that places this block before it is routed
VIEW_EARLY_STAGE ?= 5_cts
VIEW_EARLY_DIR ?= $(BUILD)/views_early
.PHONY: views-early
views-early: $(FLOW_DIR)/$(VIEW_EARLY_STAGE).odb
	mkdir -p $(VIEW_EARLY_DIR)
	for corner in $(VIEW_CORNERS); do \
	  $(call run_logged,$(FLOW_ENV) CORNER=$$corner VIEW_STAGE=$(VIEW_EARLY_STAGE) VIEW_DIR=$(VIEW_EARLY_DIR) \
	    VIEW_SDC=$(VIEW_SDC) $(LAYPNR) flow/views.tcl,$(VIEW_EARLY_DIR)/views_$$corner.log); \
	done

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
