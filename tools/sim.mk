# Testbench runs in Poppy (four-state), with the same runs as tb/bench.mk

POPPY_BUILD := build/bench/poppy
POPPY_FILES := $(POPPY_BUILD)/files.f
POPPY_SEED ?= 1

.PHONY: sim sim-files $(addprefix sim-,$(BENCH_RUNS))

$(POPPY_FILES): $(BENCH_SOURCES)
	mkdir -p $(POPPY_BUILD)
	printf '%s\n' $(BENCH_SOURCES) > $@

sim-files: $(POPPY_FILES)

define poppy_run
start=$$(date +%s.%N); \
poppy sim -f $(POPPY_FILES) --top $(BENCH_TOP) --timescale 1ns/1ps --seed $(POPPY_SEED) \
  $(call bench_args,$(1)) +period_ns=$(BENCH_PERIOD_NS) > $(POPPY_BUILD)/$(subst .,_seed,$(1)).log 2>&1; \
status=$$?; \
end=$$(date +%s.%N); \
last=$$(tail -n 1 $(POPPY_BUILD)/$(subst .,_seed,$(1)).log); \
printf '%-16s %6.2f s  %s\n' "$(1)" "$$(echo "$$end - $$start" | bc)" "$$last"; \
[ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(POPPY_BUILD)/$(subst .,_seed,$(1)).log
endef

# one run: make sim-stalls.3
$(addprefix sim-,$(BENCH_RUNS)): sim-%: $(POPPY_FILES)
	@$(call poppy_run,$*)

sim: $(POPPY_FILES)
	@fail=0; \
	$(foreach run,$(BENCH_RUNS),{ $(call poppy_run,$(run)); } || fail=1;) \
	exit $$fail
