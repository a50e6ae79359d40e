# Release 1.1's functional ECO on release 1.0's routed design (laypnr), included after eco/eco.mk

# The synthesis of the patched RTL runs in a make of its own whose flow folder is the ECO's,
# so these rules stay out of it.
ifneq ($(abspath $(FLOW_DIR)),$(abspath $(ECO_FLOW_DIR)))

# the patch: new logic of the patched netlist as edits of the routed design
# Chains may grow to 5% past release 1.0's longest chain of 228 flops.
ECO_CHAIN_LIMIT := 239
ECO_LEFS = $$(sed -n 's/^SETUP_\(TECH\|CELL\|MACRO\)_LEFS\? := //p' $(SETUP_DIR)/setup.mk)
ECO_SYNCHRONIZERS := $(shell sed -n 's/^set scan(synchronizers) {\(.*\)}$$/\1/p' $(BLOCK_DIR)/settings.tcl)
STAMP_INPUTS_eco_patch = $(ECO_SYNTH) $(FLOW_DIR)/final.def $(FLOW_DIR)/reports/scan_chains.txt flow/eco_patch.py \
  $(BLOCK_DIR)/settings.tcl tools/eco.mk
$(call stamp,eco_patch): eco-synth $(FLOW_DIR)/final.def
$(ECO_FLOW_DIR)/eco_edits.tcl: $(call stamp,eco_patch)
	mkdir -p $(ECO_FLOW_DIR)/reports $(ECO_FLOW_DIR)/logs
	$(PYTHON) flow/eco_patch.py --new $(ECO_SYNTH) --def $(FLOW_DIR)/final.def \
	  $$(for lef in $(ECO_LEFS); do echo --lef $$lef; done) --chains $(FLOW_DIR)/reports/scan_chains.txt \
	  --synchronizers '$(ECO_SYNCHRONIZERS)' --chain-limit $(ECO_CHAIN_LIMIT) --tcl $@ \
	  --report $(ECO_FLOW_DIR)/reports/eco_patch.txt --chains-out $(ECO_FLOW_DIR)/reports/scan_chains.txt

# placement, routing and extraction of the patch on release 1.0's routed design
.PHONY: eco-layout eco-final eco-timing
STAMP_INPUTS_eco_layout = $(ECO_FLOW_DIR)/eco_edits.tcl $(FLOW_DIR)/8_eco.def $(FLOW_DIR)/8_eco.spef \
  flow/functional_eco.tcl $(BLOCK_DIR)/eco_first_error.tcl flow/extract.tcl $(FLOW_COMMON) $(FUNC_SDC)
$(call stamp,eco_layout): $(ECO_FLOW_DIR)/eco_edits.tcl $(FLOW_DIR)/8_eco.odb
$(ECO_FLOW_DIR)/8_eco.odb $(ECO_FLOW_DIR)/final.def &: $(call stamp,eco_layout)
	$(call run_logged,$(FLOW_ENV) FLOW_DIR=$(ECO_FLOW_DIR) ECO_BASE_DIR=$(FLOW_DIR) ECO_EDITS=$(ECO_FLOW_DIR)/eco_edits.tcl \
	  ECO_SETTINGS=eco_first_error.tcl ECO_REPAIR_ARGS="$(ECO_REPAIR_ARGS)" ECO_HOLD_ARGS="$(ECO_HOLD_ARGS)" \
	  $(LAYPNR) flow/functional_eco.tcl,$(ECO_FLOW_DIR)/logs/8_eco.log)
eco-layout: $(ECO_FLOW_DIR)/8_eco.odb

$(ECO_FLOW_DIR)/final.v: $(ECO_FLOW_DIR)/8_eco.odb flow/finish.tcl
	$(call run_logged,$(FLOW_ENV) FLOW_DIR=$(ECO_FLOW_DIR) $(LAYPNR) flow/finish.tcl,$(ECO_FLOW_DIR)/logs/9_final.log)
$(ECO_FLOW_DIR)/final.gds: $(ECO_FLOW_DIR)/final.def flow/merge_gds.py
	$(call run_logged,python3 flow/merge_gds.py --setup $(SETUP_DIR)/setup.mk --def $(ECO_FLOW_DIR)/final.def \
	  --out $@,$(ECO_FLOW_DIR)/logs/9_gds.log)
$(ECO_FLOW_DIR)/added.png: $(ECO_FLOW_DIR)/final.def flow/eco_picture.py
	$(PYTHON) flow/eco_picture.py --def $(ECO_FLOW_DIR)/final.def --added $(ECO_FLOW_DIR)/reports/8_eco_added.txt \
	  $$(for lef in $(ECO_LEFS); do echo --lef $$lef; done) --out $@
eco-final: $(ECO_FLOW_DIR)/final.v $(ECO_FLOW_DIR)/final.gds $(ECO_FLOW_DIR)/added.png

# timing of both layouts as sign-off reads it, one mode and corner a session
CORNER_TIMING_SESSIONS := func_ss func_ff shift_ss shift_ff
define corner_timing
$(3)/reports/8_eco_$(1)_$(2)_summary.txt: $(3)/8_eco.def flow/corner_timing.tcl $(FLOW_COMMON) $(FUNC_SDC) $(SHIFT_SDC)
	$$(call run_logged,$$(FLOW_ENV) FLOW_DIR=$(3) STAGE=8_eco MODE=$(1) CORNER=$(2) \
	  MODE_SDC=$(if $(filter func,$(1)),$(FUNC_SDC),$(SHIFT_SDC)) $$(OPENROAD) -threads 4 flow/corner_timing.tcl,$(3)/logs/corner_timing_$(1)_$(2).log)
endef
$(foreach dir,$(FLOW_DIR) $(ECO_FLOW_DIR),$(foreach mode,func shift,$(foreach corner,ss ff,$(eval $(call corner_timing,$(mode),$(corner),$(dir))))))
eco-timing: $(foreach dir,$(FLOW_DIR) $(ECO_FLOW_DIR),$(foreach session,$(CORNER_TIMING_SESSIONS),$(dir)/reports/8_eco_$(session)_summary.txt))
	@for file in $^; do echo "== $$file"; cat $$file; done

# The project's own checks on the ECO's netlist, by the release's rules in a make of their
# own. The netlist is a copy, so that no layout rule of that make applies to it.
.PHONY: eco-checks eco-check-scan-shift eco-check-reset-x eco-check-slvt eco-check-equivalence \
  eco-check-floorplan eco-check-views eco-views
ECO_NETLIST := $(ECO_BUILD)/netlist/$(TOP).v
$(ECO_NETLIST): $(ECO_FLOW_DIR)/final.v
	mkdir -p $(dir $@) && cp $< $@
ECO_CHECK_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) SETUP_DIR=$(SETUP_DIR) FLOW_DIR=$(ECO_FLOW_DIR) \
  RTL_FILES="$$(echo $(ECO_SRC)/rtl/*.sv)" CHECK_NETLIST=$(ECO_NETLIST)
eco-check-scan-shift: $(ECO_NETLIST)
	$(ECO_CHECK_MAKE) check-scan-shift
eco-check-reset-x: $(ECO_SRC)/design.json
	$(ECO_CHECK_MAKE) check-reset-x
eco-check-slvt: $(ECO_NETLIST)
	$(PYTHON) checks/slvt_share.py $(ECO_NETLIST)
# Equivalence in two proofs: the ECO's netlist against the patched RTL's synthesis, register
# by register (the patch copied that netlist's registers and cones), then that synthesis against
# the patched RTL with its own stages, as for release 1.0.
ECO_SYNTH_COPY := $(ECO_BUILD)/netlist/synth.v
ECO_EQ_DIR := $(ECO_BUILD)/checks/eq_netlists
$(ECO_SYNTH_COPY): eco-synth
	mkdir -p $(dir $@) && cmp -s $(ECO_SYNTH) $@ || cp $(ECO_SYNTH) $@
eco-check-equivalence: $(ECO_NETLIST) $(ECO_SYNTH_COPY)
	@[ -n "$(EQ_LIBS)" ] || { echo "equivalence: FAIL (no libraries in $(SETUP))"; exit 1; }
	rm -rf $(ECO_EQ_DIR)
	mkdir -p $(ECO_EQ_DIR)/in
	$(PYTHON) checks/drop_output.py $(ECO_SYNTH_COPY) scan_out $(ECO_EQ_DIR)/in/golden.v \
	  || { echo "equivalence: FAIL (no synthesis copy without scan_out)"; exit 1; }
	$(PYTHON) checks/drop_output.py $(ECO_NETLIST) scan_out $(ECO_EQ_DIR)/in/net.v \
	  || { echo "equivalence: FAIL (no netlist copy without scan_out)"; exit 1; }
	libs=$$(printf "'%s', " $(EQ_LIBS)); sed "s|@LIBERTY@|$${libs%, }|" tools/eqcheck_netlists.yaml > $(ECO_EQ_DIR)/job.yaml
	@start=$$(date +%s); status=0; \
	cd "$$(realpath $(ECO_EQ_DIR))" && { timeout $(CHECK_TIMEOUT) eqcheck --config job.yaml > run.log 2>&1 || status=$$?; }; \
	grep -h "Verdict:" run.log | head -1 | sed 's/^.*Verdict: /equivalence verdict (netlist against synthesis): /'; \
	if [ $$status -ne 0 ]; then echo "equivalence: FAIL (netlist against synthesis, exit $$status after $$(( $$(date +%s) - start )) s)"; exit 1; fi; \
	echo "equivalence: PASS (netlist against synthesis, exit 0 after $$(( $$(date +%s) - start )) s)"
	$(ECO_CHECK_MAKE) check-equivalence CHECK_NETLIST=$(ECO_SYNTH_COPY) EQ_DIR=$(ECO_BUILD)/checks/eq_rtl
eco-check-floorplan: $(ECO_FLOW_DIR)/final.def
	SETUP_DIR=$(SETUP_DIR) DEF=$(ECO_FLOW_DIR)/final.def $(OPENROAD) checks/floorplan_check.tcl

# hand-off views of release 1.1, written as release 1.0's are
ECO_VIEW_DIR := $(ECO_BUILD)/views
ECO_VIEW_COPIES := $(ECO_VIEW_DIR)/$(TOP).v $(ECO_VIEW_DIR)/$(TOP).gds $(ECO_VIEW_DIR)/$(TOP).spef \
  $(addprefix $(ECO_VIEW_DIR)/,$(notdir $(VIEW_CONSTRAINTS)))
eco-views: $(ECO_VIEW_DIR)/$(TOP)_ss.lib $(ECO_VIEW_DIR)/$(TOP)_ff.lib $(ECO_VIEW_DIR)/$(TOP).lef $(ECO_VIEW_COPIES)
$(ECO_VIEW_DIR)/$(TOP)_%.lib: $(ECO_FLOW_DIR)/8_eco.odb flow/views.tcl $(VIEW_SDC) $(FLOW_COMMON)
	mkdir -p $(ECO_VIEW_DIR)
	$(call run_logged,$(FLOW_ENV) FLOW_DIR=$(ECO_FLOW_DIR) CORNER=$* VIEW_DIR=$(ECO_VIEW_DIR) VIEW_SDC=$(VIEW_SDC) \
	  $(LAYPNR) flow/views.tcl,$(ECO_VIEW_DIR)/views_$*.log)
$(ECO_VIEW_DIR)/$(TOP).lef: $(ECO_VIEW_DIR)/$(TOP)_ss.lib
$(ECO_VIEW_DIR)/$(TOP).v: $(ECO_FLOW_DIR)/final.v
	mkdir -p $(ECO_VIEW_DIR) && cp $< $@
$(ECO_VIEW_DIR)/$(TOP).gds: $(ECO_FLOW_DIR)/final.gds
	mkdir -p $(ECO_VIEW_DIR) && cp $< $@
$(ECO_VIEW_DIR)/$(TOP).spef: $(ECO_FLOW_DIR)/8_eco.odb
	mkdir -p $(ECO_VIEW_DIR) && cp $(ECO_FLOW_DIR)/8_eco.spef $@
$(addprefix $(ECO_VIEW_DIR)/,$(notdir $(VIEW_CONSTRAINTS))): $(VIEW_CONSTRAINTS)
	mkdir -p $(ECO_VIEW_DIR) && cp $(filter %/$(notdir $@),$(VIEW_CONSTRAINTS)) $@

# The ECO's abstract must show release 1.0's pins: nothing at the boundary moves.
eco-check-views: eco-views views
	$(PYTHON) checks/views_check.py --netlist $(ECO_VIEW_DIR)/$(TOP).v --def $(ECO_FLOW_DIR)/final.def \
	  --lef $(ECO_VIEW_DIR)/$(TOP).lef --slow $(ECO_VIEW_DIR)/$(TOP)_ss.lib --fast $(ECO_VIEW_DIR)/$(TOP)_ff.lib
	$(PYTHON) checks/lef_pins_equal.py $(VIEW_DIR)/$(TOP).lef $(ECO_VIEW_DIR)/$(TOP).lef

# Release 1.1's views go with release 1.0's only; another level's views leave the ECO alone.
ifeq ($(BLOCK),hurley_sova)
views: eco-views
endif

eco-checks: eco-check-floorplan eco-check-scan-shift eco-check-reset-x eco-check-slvt eco-check-views eco-check-equivalence

endif
