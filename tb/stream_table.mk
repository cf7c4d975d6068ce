# Stream table probe: every testbench run with the probe bound into the register file macros

ifndef SIM_RUN
include tools/tools.mk
SHELL := bash
endif

BUILD ?= build
PYTHON ?= python3
STREAM_TABLE_DIR ?= $(BUILD)/stream_table
STREAM_TABLE_TESTS ?= workload latency credits vectors core_reset fabric_reset resets registers random drops
STREAM_TABLE_SEED ?= 1

# A level with a patched copy names the copy's RTL list, bench folder and vectors. The functional
# revision's copy keeps the bench of tb/.
STREAM_TABLE_RTL ?= rtl/files.f
STREAM_TABLE_TB ?= tb
STREAM_TABLE_CASES ?= tests/cases
STREAM_TABLE_PERIOD_NS ?= 1.176

# final netlist of the level, left empty for RTL alone
STREAM_TABLE_NETLIST ?=
STREAM_TABLE_NETLIST_TESTS ?= $(STREAM_TABLE_TESTS)

STREAM_TABLE_MACROS := $(wildcard macros/*.sv)
STREAM_TABLE_BENCH := $(shell sed -n -e 's|^tb/||p' tb/files.f)
STREAM_TABLE_PROBE := tb/stream_table_probe.sv tb/stream_table_bind.sv
STREAM_TABLE_RUNS = $(addprefix rtl:,$(STREAM_TABLE_TESTS)) \
  $(if $(STREAM_TABLE_NETLIST),$(addprefix netlist:,$(STREAM_TABLE_NETLIST_TESTS)))

# Reads one run's log and prints "pass" and the probe's counts, or "FAIL" and the first reason.
# Both register files must report, each with reads and writes.
define STREAM_TABLE_JUDGE
/^stream table run:/ && !run_fault { run_fault = $$0 }
/^BENCH PASS/ { bench = 1 }
/^BENCH FAIL/ && !bench_fault { bench_fault = $$0 }
/^STREAM_TABLE FAIL/ && !probe_fault { probe_fault = $$0; sub(/^STREAM_TABLE FAIL [^ ]+ [^ ]+ /, "", probe_fault) }
/^STREAM_TABLE PASS/ {
  half = $$4 ~ /u_table_low/ ? "low" : $$4 ~ /u_table_high/ ? "high" : "other"
  seen[half]++
  reads[half] = $$8 + 0; writes[half] = $$10 + 0; both[half] = $$12 + 0
  counts[half] = sprintf("%s %d cycles, %d reads, %d writes, %d both", half, $$6, $$8, $$10, $$12)
}
END {
  if (run_fault) reason = run_fault
  else if (status != 0) reason = "simulator exit " status
  else if (probe_fault) reason = probe_fault
  else if (bench_fault) reason = bench_fault
  else if (!bench) reason = "no BENCH PASS"
  else if (seen["low"] != 1 || seen["high"] != 1 || seen["other"]) reason = sprintf("probe PASS lines: %d low, %d high, %d other", seen["low"], seen["high"], seen["other"])
  else if (!reads["low"] || !reads["high"]) reason = "the probe saw no read"
  else if (!writes["low"] || !writes["high"]) reason = "the probe saw no write"
  if (reason) print "FAIL " reason
  else print "pass " counts["low"] "; " counts["high"]
}
endef
export STREAM_TABLE_JUDGE

.PHONY: stream-table-probe

stream-table-probe:
	@mkdir -p $(STREAM_TABLE_DIR)
	@printf '%s\n' '+incdir+$(STREAM_TABLE_TB)' '-f $(STREAM_TABLE_RTL)' $(STREAM_TABLE_MACROS) \
	  $(addprefix $(STREAM_TABLE_TB)/,$(STREAM_TABLE_BENCH)) $(STREAM_TABLE_PROBE) > $(STREAM_TABLE_DIR)/rtl.f
	@rm -f $(STREAM_TABLE_DIR)/netlist.f
ifneq ($(STREAM_TABLE_NETLIST),)
	@$(PYTHON) -c 'import sys; sys.path.insert(0, "scripts"); import scan_shift as s; \
	  top, instances = s.read_netlist(sys.argv[1]); models = s.read_models(sys.argv[2], sys.argv[3].split()); \
	  missing = s.write_vt_wrappers(sys.argv[4], set(instances.values()) - set(sys.argv[5].split()), models); \
	  missing and s.fail("no model for " + " ".join(sorted(missing)))' \
	  $(STREAM_TABLE_NETLIST) '$(CELL_MODEL_DIR)' '$(CELL_MODELS)' $(STREAM_TABLE_DIR)/cells_vt.v \
	  '$(basename $(notdir $(STREAM_TABLE_MACROS)))' \
	  && printf '%s\n' $(addprefix $(CELL_MODEL_DIR)/,$(CELL_MODELS)) $(STREAM_TABLE_DIR)/cells_vt.v \
	    $(STREAM_TABLE_MACROS) $(STREAM_TABLE_NETLIST) '+incdir+$(STREAM_TABLE_TB)' \
	    $(addprefix $(STREAM_TABLE_TB)/,$(STREAM_TABLE_BENCH)) $(STREAM_TABLE_PROBE) > $(STREAM_TABLE_DIR)/netlist.f \
	  || echo "FAIL netlist: no cell list for $(STREAM_TABLE_NETLIST)"
endif
	@failed=0; passed=0; for run in $(STREAM_TABLE_RUNS); do \
	  kind=$${run%%:*}; test=$${run#*:}; log=$(STREAM_TABLE_DIR)/$$kind-$$test.log; \
	  status=0; start=$$(date +%s); \
	  SIM=$(SIM) SEED=$(STREAM_TABLE_SEED) tools/stream_table_sim.sh $$kind $(STREAM_TABLE_DIR)/$$kind.f $$log \
	    +test=$$test +seed=$(STREAM_TABLE_SEED) +period_ns=$(STREAM_TABLE_PERIOD_NS) +cases=$(STREAM_TABLE_CASES) \
	    +cases_list=$(STREAM_TABLE_TB)/cases.list || status=$$?; \
	  verdict=$$(awk -v status=$$status "$$STREAM_TABLE_JUDGE" $$log 2>&1 || echo "FAIL unreadable log $$log"); \
	  case $$verdict in pass*) passed=$$((passed + 1));; *) failed=$$((failed + 1));; esac; \
	  printf '%-8s %-13s %4d s  %s\n' $$kind $$test $$(( $$(date +%s) - start )) "$$verdict"; \
	done; \
	echo "stream table probe: $$passed of $$((passed + failed)) runs passed, in $(STREAM_TABLE_DIR)"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]
