# Testbench runs: two states in Verilator, as sign-off runs them, and four states in Poppy

VERILATOR ?= verilator
SIM ?= poppy
PERIOD_NS ?= 1.176
BENCH_DIR := build/tb
BENCH_TESTS := workload latency credits vectors core_reset fabric_reset resets registers random drops
BENCH_SOURCES := $(shell sed -e 's|//.*||' rtl/files.f) $(wildcard macros/*.sv) $(wildcard tb/*.sv tb/*.svh) \
  tb/files.f tb/cases.list

.PHONY: bench bench-fourstate xcheck

$(BENCH_DIR)/obj/tpf_tb: $(BENCH_SOURCES)
	$(VERILATOR) --binary --timing -Wno-fatal -j 4 --top-module tpf_tb -f tb/files.f --Mdir $(BENCH_DIR)/obj -o tpf_tb \
	  > $(BENCH_DIR)/build.log 2>&1

# Verilator ends its output with its own report lines, which start with "- ".
bench: $(BENCH_DIR)/obj/tpf_tb
	@failed=0; for test in $(BENCH_TESTS); do \
	  start=$$(date +%s.%N); \
	  $< +test=$$test +period_ns=$(PERIOD_NS) > $(BENCH_DIR)/$$test.log 2>&1; \
	  end=$$(date +%s.%N); \
	  last=$$(grep -v '^- ' $(BENCH_DIR)/$$test.log | tail -1); \
	  printf '%-13s %6.2f s  %s\n' $$test $$(echo "$$end - $$start" | bc) "$$last"; \
	  [ "$$last" = "BENCH PASS" ] || failed=1; \
	done; exit $$failed

xcheck:
	tools/sim_fourstate.sh

bench-fourstate:
	tools/sim_fourstate.sh all

# Bench regression over seeds, fabric phases and both core_clk periods, several runs at once
BENCH_PHASES_DIR ?= $(BENCH_DIR)/phases
BENCH_PHASES_EXTRA_TESTS ?= drops
BENCH_PHASES_JOBS ?= 6
BENCH_PHASES_SEEDS ?= 200
BENCH_PHASES_TIE_SEEDS ?= 4
BENCH_PHASES_PERIODS ?= 1.176 1.000

# One thread a run for building and simulating, so the job count is the processor count.
BENCH_PHASES_SIM ?= $(SIM) sim --threads 1 --build-threads 1 -f tb/files.f --top tpf_tb

# The functional revision's copy, and the metal-only revision's, which the grade and the derivative
# share, run fewer seeds.
BENCH_PHASES_COPY_SEEDS ?= 40
BENCH_PHASES_COPY_SIM = $(SIM) sim --threads 1 --build-threads 1 --top tpf_tb
BENCH_PHASES_LEVELS = \
  --level 'eco2|eco2/design.json|$(BENCH_PHASES_COPY_SIM) -f $(ECO2_SRC)/tb/files.f +cases=$(ECO2_SRC)/tests/cases|$(BENCH_PHASES_COPY_SEEDS)' \
  --level 'eco3|eco3/design.json|$(BENCH_PHASES_COPY_SIM) -f $(ECO3_SRC)/tb/files.f +cases=$(ECO3_SRC)/tests/cases +cases_list=$(ECO3_SRC)/tb/cases.list|$(BENCH_PHASES_COPY_SEEDS)'

.PHONY: bench-phases
bench-phases: $(ECO2_SRC)/rtl/files.f $(ECO3_SRC)/rtl/files.f
	python3 scripts/bench_phases.py --command '$(BENCH_PHASES_SIM)' --design design.json $(BENCH_PHASES_LEVELS) \
	  --extra-tests '$(BENCH_PHASES_EXTRA_TESTS)' --periods '$(BENCH_PHASES_PERIODS)' \
	  --seeds $(BENCH_PHASES_SEEDS) --tie-seeds $(BENCH_PHASES_TIE_SEEDS) --jobs $(BENCH_PHASES_JOBS) \
	  --out $(BENCH_PHASES_DIR)
