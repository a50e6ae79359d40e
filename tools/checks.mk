# Own checks in Poppy and eqcheck, and the netlist they read (laypnr), included by the top Makefile

# The defaults below are those of the top Makefile, so that the file also runs alone
# (make -f tools/checks.mk) without the layout rules.
PYTHON ?= python3
BUILD ?= build
LANES ?= 3
SETUP_DIR ?= $(BUILD)/setup
SETUP ?= $(SETUP_DIR)/setup.tcl
SYNTH_DIR ?= $(BUILD)/synth
FLOW_DIR ?= $(BUILD)/flow
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
run_logged ?= $(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }

CHECK_DIR ?= $(BUILD)/checks
CHECK_THREADS ?= 4
CHECK_TIMEOUT ?= 1800
CHECK_NETLIST ?= $(CHECK_DIR)/4_place.v
SCAN_CHAINS ?= $(FLOW_DIR)/reports/scan_chains.txt
SCAN_PREPARE_ARGS ?=
RESET_RTL ?= $(RTL_FILES)
EQ_STAGES ?= $(SYNTH_DIR)/stages
EQ_TOP ?= hurley_sova
EQ_RTL ?= $(RTL_FILES)
EQ_PARAMETERS ?= LANES=$(LANES)
EQ_BLACKBOXES ?=
EQ_JOB ?= tools/eqcheck.yaml

SCAN_DIR = $(CHECK_DIR)/scan
RESET_DIR = $(CHECK_DIR)/reset
EQ_DIR = $(CHECK_DIR)/eq
EQ_LIBS = $(shell sed -n 's/^set setup(libs_ss) {\(.*\)}$$/\1/p' $(SETUP))

.PHONY: check-scan-shift check-reset-x check-equivalence

# netlist of a layout stage: build/checks/4_place.v from build/flow/4_place.odb
$(CHECK_DIR)/%.v: $(FLOW_DIR)/%.odb checks/write_netlist.tcl
	mkdir -p $(CHECK_DIR)
	$(call run_logged,SETUP_DIR=$(SETUP_DIR) ODB=$< NETLIST_OUT=$@ \
	  laypnr -threads $(CHECK_THREADS) -no_splash -exit checks/write_netlist.tcl,$(CHECK_DIR)/write_netlist.log)

# scan shift through every chain
check-scan-shift: $(CHECK_NETLIST)
	$(PYTHON) checks/scan_shift.py prepare --netlist $(CHECK_NETLIST) --chains $(SCAN_CHAINS) --out $(SCAN_DIR) $(SCAN_PREPARE_ARGS)
	timeout $(CHECK_TIMEOUT) poppy sim -f $(SCAN_DIR)/sim.f --top scan_shift_tb --timescale 1ns/1ps -nospecify \
	  --threads $(CHECK_THREADS) --seed 1 > $(SCAN_DIR)/sim.log 2>&1 \
	  || { tail -20 $(SCAN_DIR)/sim.log; echo "scan shift: FAIL (the simulation stopped, see $(SCAN_DIR)/sim.log)"; exit 1; }
	$(PYTHON) checks/scan_shift.py judge --out $(SCAN_DIR)

# control outputs known after reset, four-state RTL simulation
check-reset-x:
	mkdir -p $(RESET_DIR)
	printf '%s\n' $(abspath $(wildcard $(RESET_RTL)) $(wildcard tb/models/*.sv) checks/reset_x_tb.sv) > $(RESET_DIR)/files.f
	@status=0; \
	timeout $(CHECK_TIMEOUT) poppy sim -f $(RESET_DIR)/files.f --top reset_x_tb --timescale 1ns/1ps --seed 1 \
	  > $(RESET_DIR)/sim.log 2>&1 || status=$$?; \
	grep -E '^(FAIL|reset x:)' $(RESET_DIR)/sim.log | head -20; \
	if [ $$status -ne 0 ] || ! grep -q '^reset x: PASS' $(RESET_DIR)/sim.log; then \
	  echo "reset x: FAIL (simulator exit $$status, see $(RESET_DIR)/sim.log)"; exit 1; \
	fi

# Equivalence of the netlist with the RTL, scan held off. eqcheck refuses inputs in its working
# folder and paths through a symbolic link, so it runs in the resolved folder with inputs in in/.
check-equivalence: $(CHECK_NETLIST)
	@[ -f $(EQ_STAGES)/hints.lec ] || { echo "equivalence: FAIL (no synthesis stages in $(EQ_STAGES))"; exit 1; }
	@[ -n "$(EQ_LIBS)" ] || { echo "equivalence: FAIL (no libraries in $(SETUP))"; exit 1; }
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	gatesyn ref --top $(EQ_TOP) $(addprefix --lib ,$(EQ_LIBS)) $(addprefix -G ,$(EQ_PARAMETERS)) \
	  $(addprefix --blackbox ,$(EQ_BLACKBOXES)) --remove-port scan_out \
	  --findings $(EQ_DIR)/in/ref_findings.txt -o $(EQ_DIR)/in/ref.v $(EQ_RTL) > $(EQ_DIR)/ref.log 2>&1 \
	  || { tail -20 $(EQ_DIR)/ref.log; echo "equivalence: FAIL (no reference, see $(EQ_DIR)/ref.log)"; exit 1; }
	$(PYTHON) checks/drop_output.py $(CHECK_NETLIST) scan_out $(EQ_DIR)/in/net.v \
	  || { echo "equivalence: FAIL (no netlist copy without scan_out)"; exit 1; }
	cp -rl $(EQ_STAGES) $(EQ_DIR)/in/stages 2>/dev/null || cp -r $(EQ_STAGES) $(EQ_DIR)/in/stages
	libs=$$(printf "'%s', " $(EQ_LIBS)); sed "s|@LIBERTY@|$${libs%, }|" $(EQ_JOB) > $(EQ_DIR)/job.yaml
	@start=$$(date +%s); status=0; \
	cd "$$(realpath $(EQ_DIR))" && { timeout $(CHECK_TIMEOUT) eqcheck --config job.yaml > run.log 2>&1 || status=$$?; }; \
	grep -h "Verdict:" run.log | sed 's/^.*Verdict: /equivalence verdict: /'; \
	if [ $$status -ne 0 ]; then echo "equivalence: FAIL (exit $$status after $$(( $$(date +%s) - start )) s)"; exit 1; fi; \
	echo "equivalence: PASS (exit 0 after $$(( $$(date +%s) - start )) s)"

# Equivalence of each level of the four-lane derivative with the derivative's RTL: the lane
# alone, and the top level with the lane as a black box on both sides. x4/x4.mk names the
# netlists (those of the sign-off runs, or the flow's while no run exists).
.PHONY: x4-check-equivalence
X4_EQ_MAKE = $(MAKE) --no-print-directory -f tools/checks.mk SETUP_DIR=$(SETUP_DIR) EQ_RTL="$(wildcard $(X4_SRC)/rtl/*.sv)"
x4-check-equivalence:
	@status=0; \
	echo "== sova_lane: $(X4_LANE_NETLIST)"; \
	$(X4_EQ_MAKE) check-equivalence CHECK_NETLIST=$(X4_LANE_NETLIST) CHECK_DIR=$(X4_CHECK_DIR)/lane EQ_TOP=sova_lane \
	  EQ_PARAMETERS= EQ_STAGES=$(X4_LANE_DIR)/synth/stages EQ_JOB=tools/eqcheck_lane.yaml || status=1; \
	echo "== hurley_sova_x4: $(X4_TOP_NETLIST)"; \
	$(X4_EQ_MAKE) check-equivalence CHECK_NETLIST=$(X4_TOP_NETLIST) CHECK_DIR=$(X4_CHECK_DIR)/top EQ_TOP=hurley_sova \
	  EQ_PARAMETERS=LANES=4 EQ_BLACKBOXES=sova_lane EQ_STAGES=$(X4_TOP_DIR)/synth/stages || status=1; \
	[ $$status -eq 0 ] && echo "x4 equivalence: PASS (both levels)" || { echo "x4 equivalence: FAIL"; exit 1; }
