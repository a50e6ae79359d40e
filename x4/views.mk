# Hand-off views of the four-lane derivative (make x4-views), included by the top Makefile after
# x4/x4.mk. From the top level's final database and the lane's views, the top level's flow writes
# its abstract LEF and a Liberty model at SS, TT and FF, each corner in a session of its own,
# beside its GDS with the four lanes merged. The final netlists, parasitics and constraints of both
# levels are copied as their sign-off runs read them, so x4-views needs both runs (make signoff,
# or signoff run on signoff/sova_lane.toml and then signoff/hurley_sova_x4.toml).

X4_VIEW_DIR ?= $(X4_BUILD)/views
X4_TOP_VIEW_DIR = $(X4_TOP_DIR)/views
X4_VIEW_CORNERS := ss tt ff
X4_VIEW_MODES := func shift

.PHONY: x4-top-views x4-views x4-check-views x4-views-ci

# the top level's abstract and models, from its own flow, and the abstract with supply pins on
# both layers of the mesh (M8 and M9), the blockage open around them by the layers' least
# spacing (0.04 um in the kit's technology LEF)
X4_TOP_ABSTRACT = $(X4_TOP_VIEW_DIR)/supplies/hurley_sova.lef
x4-top-views: $(X4_SRC)/rtl/hurley_sova.sv $(SETUP) $(LANE_LEF) $(LANE_LIBS) $(LANE_GDS)
	$(X4_TOP_MAKE) views
	@mkdir -p $(dir $(X4_TOP_ABSTRACT))
	$(PYTHON) flow/hurley_sova_x4/abstract_supplies.py --lef $(X4_TOP_VIEW_DIR)/hurley_sova.lef \
	  --def $(X4_TOP_DIR)/flow/final.def --layers M8 M9 --spacing 0.04 --out $(X4_TOP_ABSTRACT)

# The hand-off folder: the top level's views, the lane's views that a flat run or a level above
# needs, and each level's signed-off netlist, parasitics at each corner and constraints of each
# mode: the project's SDC, and for each corner the constraints as the sign-off run read them, with
# the port budgets counted from that corner's reference register (effective.sdc, which needs no
# helper script). A missing sign-off file stops the rule.
x4-views: x4-top-views
	@rm -rf $(X4_VIEW_DIR) && mkdir -p $(X4_VIEW_DIR)/lane $(X4_VIEW_DIR)/parasitics $(X4_VIEW_DIR)/constraints
	@set -e; \
	cp $(X4_TOP_ABSTRACT) $(X4_VIEW_DIR)/hurley_sova.lef; \
	for file in hurley_sova.gds $(foreach corner,$(X4_VIEW_CORNERS),hurley_sova_$(corner).lib); do \
	  cp $(X4_TOP_VIEW_DIR)/$$file $(X4_VIEW_DIR)/$$file; \
	done; \
	for file in sova_lane.lef sova_lane.gds $(foreach corner,$(X4_VIEW_CORNERS),sova_lane_$(corner).lib); do \
	  cp $(X4_LANE_DIR)/views/$$file $(X4_VIEW_DIR)/lane/$$file; \
	done; \
	for level in hurley_sova:$(X4_SIGNOFF_DIR):constraints sova_lane:$(LANE_SIGNOFF_DIR):constraints/sova_lane; do \
	  IFS=: read -r name signoff sdc <<< "$$level"; \
	  [ -f $$signoff/report.json ] || { echo "x4-views: no sign-off run in $$signoff"; exit 1; }; \
	  cp $$signoff/layout/final.v $(X4_VIEW_DIR)/$$name.v; \
	  for corner in $(X4_VIEW_CORNERS); do \
	    upper=$$(echo $$corner | tr a-z A-Z); \
	    cp $$signoff/parasitics/$$upper.spef $(X4_VIEW_DIR)/parasitics/$${name}_$$corner.spef; \
	  done; \
	  for mode in $(X4_VIEW_MODES); do \
	    cp $$sdc/$$mode.sdc $(X4_VIEW_DIR)/constraints/$${name}_$$mode.sdc; \
	    for corner in $(X4_VIEW_CORNERS); do \
	      upper=$$(echo $$corner | tr a-z A-Z); \
	      cp $$signoff/timing/$$mode/$$upper/effective.sdc $(X4_VIEW_DIR)/constraints/$${name}_$${mode}_$$corner.sdc; \
	    done; \
	  done; \
	done
	@cd $(X4_VIEW_DIR) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@echo "x4-views: $$(wc -l < $(X4_VIEW_DIR)/SHA256SUMS) files in $(X4_VIEW_DIR)"

# The views check on the hand-off: pins, size and supply layers of the abstract against the top
# level's final DEF, and each corner's model against the top level's ports
X4_VIEWS_CHECK = $(PYTHON) checks/views_check.py --def $(X4_TOP_DIR)/flow/final.def --def-pins \
  --supply-layers M8 M9
x4-check-views: x4-views
	$(X4_VIEWS_CHECK) --netlist $(X4_VIEW_DIR)/hurley_sova.v --lef $(X4_VIEW_DIR)/hurley_sova.lef \
	  --slow $(X4_VIEW_DIR)/hurley_sova_ss.lib --typical $(X4_VIEW_DIR)/hurley_sova_tt.lib \
	  --fast $(X4_VIEW_DIR)/hurley_sova_ff.lib

# CI has no sign-off run: the same check on the top level's own views against its flow netlist,
# and the check seen failing on damaged copies
x4-views-ci: x4-top-views
	$(X4_VIEWS_CHECK) --netlist $(X4_TOP_DIR)/flow/final.v --lef $(X4_TOP_ABSTRACT) \
	  --slow $(X4_TOP_VIEW_DIR)/hurley_sova_ss.lib --typical $(X4_TOP_VIEW_DIR)/hurley_sova_tt.lib \
	  --fast $(X4_TOP_VIEW_DIR)/hurley_sova_ff.lib
	bash tests/x4_views_fails.sh $(X4_TOP_VIEW_DIR) $(X4_TOP_DIR)/flow/final.def $(X4_TOP_DIR)/flow/final.v $(X4_TOP_ABSTRACT)

X4_CHECKS += x4-check-views

# CI: the views check on the top level's own views after its layout steps
X4_LAYOUT_STEPS += x4-views-ci
