# Chain table load: the testbench runs with the load probe bound into the design

ifndef SIM_RUN
include tools/tools.mk
endif

BUILD ?= build
CHAIN_LOAD_DIR ?= $(BUILD)/chain_load
CHAIN_LOAD_TESTS ?= workload latency credits vectors core_reset fabric_reset resets registers random drops
CHAIN_LOAD_SEED ?= 1
PERIOD_NS ?= 1.176

# Without context reads a learning request waits at most 23 cycles and a confidence update 11,
# as the specification derives. Every bench run holds the larger one.
CHAIN_WAIT_LIMIT ?= 23

# runs that must not drop a learning request or a confidence update
CHAIN_NO_DROP_TESTS ?= workload vectors core_reset

.PHONY: chain-load

# A run passes with BENCH PASS and CHAIN_LOAD PASS and no failure line. The wait bound must
# also have been tried: at least one run has to write a chain entry.
chain-load:
	@mkdir -p $(CHAIN_LOAD_DIR)
	@printf '%s\n' '-f tb/files.f' tb/chain_load_probe.sv tb/chain_load_bind.sv > $(CHAIN_LOAD_DIR)/files.f
	@failed=0; measured=0; for test in $(CHAIN_LOAD_TESTS); do \
	  log=$(CHAIN_LOAD_DIR)/$$test.log; \
	  status=0; \
	  no_drops=$$(printf ' %s ' $(CHAIN_NO_DROP_TESTS) | grep -q " $$test " && echo +chain_no_drops || true); \
	  $(SIM_RUN) -f $(CHAIN_LOAD_DIR)/files.f --top tpf_tb --seed $(CHAIN_LOAD_SEED) +seed=$(CHAIN_LOAD_SEED) +test=$$test \
	    +period_ns=$(PERIOD_NS) +chain_wait_limit=$(CHAIN_WAIT_LIMIT) $$no_drops > $$log 2>&1 || status=$$?; \
	  grep -q '^BENCH PASS' $$log && grep -q "^CHAIN_LOAD PASS $$test\$$" $$log \
	    && ! grep -qE '^(BENCH FAIL|CHAIN_LOAD FAIL)' $$log && [ $$status -eq 0 ] \
	    && verdict=pass || { verdict=FAIL; failed=1; }; \
	  grep -qE '^CHAIN_LOAD .* longest wait .*(learning|confidence) [0-9]' $$log && measured=1; \
	  printf '%-13s %s\n' $$test $$verdict; \
	  grep -E '^CHAIN_LOAD .*(counter (3|5|7|8|9|12) |dropped in|longest wait|held back|FAIL)' $$log \
	    | sed "s/^CHAIN_LOAD $$test /  /"; \
	done; \
	if [ $$measured -eq 0 ]; then echo "no run wrote a chain entry, so the wait bound was not tried"; failed=1; fi; \
	exit $$failed
