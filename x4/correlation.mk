# Each level's own layer values and capacitance model, and its nets that still miss (x4/x4.mk)

LEVEL ?= sova_lane
ifeq ($(LEVEL),sova_lane)
X4_FIT_DIR = $(X4_LANE_DIR)/flow
X4_FIT_SIGNOFF = $(LANE_SIGNOFF_DIR)
else ifeq ($(LEVEL),hurley_sova_x4)
X4_FIT_DIR = $(X4_TOP_DIR)/flow
X4_FIT_SIGNOFF = $(X4_SIGNOFF_DIR)
endif

# where the fits go, and the run and build named in their headers
X4_FIT_OUT ?= flow/$(LEVEL)
X4_FIT_WORK ?= $(X4_CHECK_DIR)/fit_$(LEVEL)
X4_FIT_RUN ?= $(notdir $(X4_FIT_SIGNOFF))
X4_FIT_BUILD ?= $(shell git rev-parse --short HEAD)

# The fit must know the layer values that made the layout's estimate. A layout built before its
# level had values of its own was built with release 1.0's, so give
# X4_FIT_IN_FORCE=flow/hurley_sova/layer_rc.tcl for it.
X4_FIT_IN_FORCE ?= flow/$(LEVEL)/layer_rc.tcl

X4_FIT_SETUP = $(SETUP_DIR)/setup.mk
X4_FIT_TECH_LEF = $$(sed -n 's/^SETUP_TECH_LEF := //p' $(X4_FIT_SETUP))
X4_FIT_RC_SCRIPT = $$(sed -n 's/^SETUP_RC_SCRIPT := //p' $(X4_FIT_SETUP))
X4_FIT_UNITS = $$(sed -n 's/^UNITS DISTANCE MICRONS \([0-9]*\).*/\1/p' $(X4_FIT_DIR)/6_grt.def)
X4_FIT_NOTE = Fitted by make x4-fit LEVEL=$(LEVEL) to the layout of the build of $(X4_FIT_BUILD) and its sign-off run $(X4_FIT_RUN).
X4_FIT_PRICED = That layout was built with the values of $(X4_FIT_IN_FORCE), which made its estimate.

.PHONY: x4-fit x4-correlation-bins

# layer values, then the model on the estimate priced at them, then both judged on the same layout
# The checks run here only to fit and measure. Their exit 1 (a target missed) is left to
# x4-correlate, and exit 2 (unable to run) stops the rule.
x4-fit:
	$(if $(X4_FIT_DIR),,$(error LEVEL must be sova_lane or hurley_sova_x4))
	@mkdir -p $(X4_FIT_WORK) $(X4_FIT_OUT)
	@grep -q '^set_layer_rc .*-capacitance' $(X4_FIT_IN_FORCE) \
	  || { echo "x4-fit: $(X4_FIT_IN_FORCE) holds no layer values; give X4_FIT_IN_FORCE"; exit 2; }
	@stamped=$$(sed -n 's|^\([0-9a-f]*\)  flow/$(LEVEL)/layer_rc.tcl$$|\1|p' $(X4_FIT_DIR)/stamps/grt.sha 2>/dev/null); \
	current=$$(sha256sum < $(X4_FIT_IN_FORCE) | cut -d' ' -f1); \
	if [ "$(X4_FIT_IN_FORCE)" = flow/$(LEVEL)/layer_rc.tcl ] && [ -n "$$stamped" ] && [ "$$stamped" != "$$current" ]; then \
	  echo "x4-fit: $(X4_FIT_DIR) was built with another flow/$(LEVEL)/layer_rc.tcl; give X4_FIT_IN_FORCE"; exit 2; \
	fi
	cp $(X4_FIT_IN_FORCE) $(X4_FIT_WORK)/in_force.tcl
	$(PYTHON) flow/correlate.py --level $(LEVEL) --design $(LEVEL) --flow-dir $(X4_FIT_DIR) \
	  --signoff-dir $(X4_FIT_SIGNOFF) --setup $(X4_FIT_SETUP) --estimate $(X4_FIT_DIR)/6_grt_estimate_ss.spef \
	  --layer-rc $(X4_FIT_WORK)/in_force.tcl --fit $(X4_FIT_OUT)/layer_rc.tcl \
	  --note "$(X4_FIT_NOTE)" --note "$(X4_FIT_PRICED)" \
	  --report $(X4_FIT_WORK)/correlation_plain.txt > $(X4_FIT_WORK)/correlation_plain.log \
	  || { status=$$?; tail -n 2 $(X4_FIT_WORK)/correlation_plain.log; [ $$status -eq 1 ]; }
	sed -n '/^Wire capacitance/,/^target/p' $(X4_FIT_WORK)/correlation_plain.txt
	$(PYTHON) flow/capacitance_model.py fit --design $(LEVEL) --model $(X4_FIT_OUT)/capacitance_model.txt \
	  --guides $(X4_FIT_DIR)/6_grt.guide --clock-nets $(X4_FIT_DIR)/6_grt_clock_nets.txt \
	  --tech-lef $(X4_FIT_TECH_LEF) --units $(X4_FIT_UNITS) --estimate $(X4_FIT_DIR)/6_grt_estimate_ss.spef \
	  --extracted $(X4_FIT_SIGNOFF)/parasitics/SS.spef --extracted-label $(notdir $(X4_FIT_SIGNOFF))/parasitics/SS.spef \
	  --priced-with $(X4_FIT_RC_SCRIPT) $(X4_FIT_WORK)/in_force.tcl --price-at $(X4_FIT_RC_SCRIPT) $(X4_FIT_OUT)/layer_rc.tcl \
	  --note "$(X4_FIT_NOTE)" --note "$(X4_FIT_PRICED)" \
	  --note "Before the fit, the estimate is priced at the values of layer_rc.tcl beside this file by each net's guides."
	$(PYTHON) flow/capacitance_model.py apply --model $(X4_FIT_OUT)/capacitance_model.txt \
	  --guides $(X4_FIT_DIR)/6_grt.guide --clock-nets $(X4_FIT_DIR)/6_grt_clock_nets.txt \
	  --tech-lef $(X4_FIT_TECH_LEF) --units $(X4_FIT_UNITS) \
	  --priced-with $(X4_FIT_RC_SCRIPT) $(X4_FIT_WORK)/in_force.tcl --price-at $(X4_FIT_RC_SCRIPT) $(X4_FIT_OUT)/layer_rc.tcl \
	  --spef-in $(X4_FIT_DIR)/6_grt_estimate_ss.spef --spef-out $(X4_FIT_WORK)/6_grt_fit_ss.spef
	$(PYTHON) flow/correlate.py --level $(LEVEL) --flow-dir $(X4_FIT_DIR) --signoff-dir $(X4_FIT_SIGNOFF) \
	  --setup $(X4_FIT_SETUP) --estimate $(X4_FIT_WORK)/6_grt_fit_ss.spef \
	  --report $(X4_FIT_WORK)/correlation_fit.txt > $(X4_FIT_WORK)/correlation_fit.log \
	  || { status=$$?; tail -n 2 $(X4_FIT_WORK)/correlation_fit.log; [ $$status -eq 1 ]; }
	sed -n '/^Wire capacitance/,/^target/p' $(X4_FIT_WORK)/correlation_fit.txt

# the misses of an estimate by cause, region, layer, length and fanout
# X4_BINS_LAYER_RC must hold the values that priced X4_BINS_ESTIMATE, because the wire and
# neighbour parts are taken at them. The defaults suit a layout built with the level's own values.
# For the estimate that x4-fit writes, give X4_BINS_ESTIMATE=$(X4_FIT_WORK)/6_grt_fit_ss.spef.
X4_BINS_ESTIMATE ?= $(X4_FIT_DIR)/6_grt_ss.spef
X4_BINS_LAYER_RC ?= flow/$(LEVEL)/layer_rc.tcl
x4-correlation-bins:
	$(if $(X4_FIT_DIR),,$(error LEVEL must be sova_lane or hurley_sova_x4))
	@mkdir -p $(X4_FIT_WORK)
	@grep -q '^set_layer_rc .*-capacitance' $(X4_BINS_LAYER_RC) \
	  || { echo "x4-correlation-bins: $(X4_BINS_LAYER_RC) holds no layer values; give X4_BINS_LAYER_RC"; exit 2; }
	$(PYTHON) flow/correlation_bins.py --flow-dir $(X4_FIT_DIR) --signoff-dir $(X4_FIT_SIGNOFF) \
	  --setup $(X4_FIT_SETUP) --estimate $(X4_BINS_ESTIMATE) --layer-rc $(X4_BINS_LAYER_RC) --units $(X4_FIT_UNITS) \
	  --report $(X4_FIT_WORK)/correlation_bins.txt

# layer values and model fitted to several layouts of a level together
# X4_POOL lists FLOW_DIR:SIGNOFF_DIR:LABEL for each layout. Every layout must have been built with
# the values of X4_FIT_IN_FORCE, because the fit reprices each estimate from them.
X4_POOL ?=
X4_POOL_NOTE ?= Every layout was built with the values of $(X4_FIT_IN_FORCE).
.PHONY: x4-fit-pooled
x4-fit-pooled:
	$(if $(word 2,$(X4_POOL)),,$(error X4_POOL must list two layouts or more))
	@grep -q '^set_layer_rc .*-capacitance' $(X4_FIT_IN_FORCE) \
	  || { echo "x4-fit-pooled: $(X4_FIT_IN_FORCE) holds no layer values; give X4_FIT_IN_FORCE"; exit 2; }
	@mkdir -p $(X4_FIT_WORK)
	cp $(X4_FIT_IN_FORCE) $(X4_FIT_WORK)/in_force.tcl
	$(PYTHON) flow/pooled_fit.py --design $(LEVEL) --setup $(X4_FIT_SETUP) --in-force $(X4_FIT_WORK)/in_force.tcl \
	  --out $(X4_FIT_OUT) $(foreach layout,$(X4_POOL),--layout $(subst :, ,$(layout))) \
	  --note "$(X4_POOL_NOTE)"
