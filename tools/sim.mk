# Testbench runs: two states in Verilator, as sign-off runs them, and four states in Poppy

VERILATOR ?= verilator
SIM ?= poppy
PERIOD_NS ?= 1.176
BENCH_DIR := build/tb
BENCH_TESTS := workload latency credits vectors core_reset fabric_reset resets registers random
BENCH_SOURCES := $(shell sed -e 's|//.*||' rtl/files.f) $(wildcard macros/*.sv) $(wildcard tb/*.sv) \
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
