# Release 1.1: the first-error field, made as an ECO on release 1.0's routed layout. The sources
# now hold the field, so the Makefile no longer includes this file or tools/eco.mk; both run at
# commit 3d32774, where the patches under eco/ changed a copy of the sources in build/eco/src.

ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := $(RTL_FILES) $(sort $(wildcard tb/*.sv tb/models/*.sv model/*.py tests/cases/*)) design.json
ECO_CONFIG := signoff/hurley_sova_eco.toml

.PHONY: eco-src eco-bench eco-model-test eco-function-ci

# the patched copy, made again when a patch or a copied file changes
eco-src: $(ECO_SRC)/design.json
STAMP_INPUTS_eco_src = $(ECO_PATCHES) $(ECO_COPIED) eco/eco.mk
$(ECO_SRC)/design.json: $(call stamp,eco_src)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp --parents $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 -s -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	done

# the patched model's self-checks, run in the copy
eco-model-test: $(ECO_SRC)/design.json
	cd $(ECO_SRC) && $(PYTHON) model/test_model.py

# the patched bench's runs, built from the copy
ECO_BENCH_RUNS ?= $(BENCH_RUNS)
eco-bench: $(ECO_SRC)/design.json
	$(MAKE) --no-print-directory bench BENCH_BUILD=$(ECO_BUILD)/bench BENCH_RUNS="$(ECO_BENCH_RUNS)" \
	  BENCH_SOURCES="$$(echo $(ECO_SRC)/rtl/*.sv $(ECO_SRC)/tb/models/*.sv $(ECO_SRC)/tb/*.sv)"

# the sign-off command's source checks on the ECO's configuration
eco-function-ci: $(ECO_SRC)/design.json
	signoff run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/eco_function

# synthesis of the patched RTL, with release 1.0's set-up: the netlist that the ECO copies its
# new logic from, and the ECO's reference for equivalence
ECO_FLOW_DIR := $(ECO_BUILD)/flow
ECO_SYNTH := $(ECO_BUILD)/synth/$(TOP).v
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) SETUP_DIR=$(SETUP_DIR) RTL_FILES="$$(echo $(ECO_SRC)/rtl/*.sv)"
.PHONY: eco-synth
eco-synth: $(ECO_SRC)/design.json $(SETUP)
	$(ECO_MAKE) synth
