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
eco-final: $(ECO_FLOW_DIR)/final.v $(ECO_FLOW_DIR)/final.gds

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

endif
