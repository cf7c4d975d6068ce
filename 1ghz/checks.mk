# Directed checks of the 1 GHz grade on its patched RTL

# Core reset against an acknowledged register read
#
# A read whose internal core reset starts two core edges after ack must end OKAY with the value
# from before the reset, and one with a single edge may also end ERROR. The share of ERROR is
# printed for each period. BRIDGE_RESET_OPTIONS=+expect_okay holds every read to OKAY.
BRIDGE_RESET_DIR = $(BUILD)/1ghz/bridge_reset
BRIDGE_RESET_PERIODS ?= 1.000 1.176
BRIDGE_RESET_PHASES ?= $(shell LC_ALL=C seq -f %.2f 0.05 0.1 1.95)
BRIDGE_RESET_LEADS ?= 1 2
BRIDGE_RESET_OPTIONS ?=

.PHONY: 1ghz-bridge-reset
1ghz-bridge-reset: $(GRADE_SRC)/rtl/files.f
	@rm -rf $(BRIDGE_RESET_DIR)
	@mkdir -p $(BRIDGE_RESET_DIR)
	@printf '%s\n' '-f $(GRADE_SRC)/rtl/files.f' $(MACRO_MODELS) 1ghz/tb/bridge_reset_tb.sv > $(BRIDGE_RESET_DIR)/files.f
	@failed=0; runs=0; \
	for period in $(BRIDGE_RESET_PERIODS); do \
	  for lead in $(BRIDGE_RESET_LEADS); do \
	    errors=0; count=0; \
	    for phase in $(BRIDGE_RESET_PHASES); do \
	      log=$(BRIDGE_RESET_DIR)/$${period}_$${phase}_$${lead}.log; \
	      status=0; \
	      $(SIM_RUN) -f $(BRIDGE_RESET_DIR)/files.f --top bridge_reset_tb +period_ns=$$period \
	        +fabric_phase_ns=$$phase +lead=$$lead $(BRIDGE_RESET_OPTIONS) > $$log 2>&1 || status=$$?; \
	      if [ $$status -ne 0 ] || ! grep -q '^BRIDGE_RESET PASS$$' $$log; then \
	        failed=1; \
	        echo "FAIL $$log"; \
	        sed -n -E 's/^BRIDGE_RESET (period|FAIL)/  &/p' $$log; \
	      fi; \
	      grep -qE '^BRIDGE_RESET period .*, ERROR, ' $$log && errors=$$((errors + 1)); \
	      count=$$((count + 1)); \
	    done; \
	    runs=$$((runs + count)); \
	    [ $$count -gt 0 ] && printf 'period %s ns, lead %s: %d of %d reads ended ERROR (%d%%)\n' \
	      $$period $$lead $$errors $$count $$((100 * errors / count)); \
	  done; \
	done; \
	[ $$runs -gt 0 ] || { echo "no run"; failed=1; }; \
	[ $$failed -eq 0 ] && echo "1ghz-bridge-reset PASS, $$runs runs" || { echo "1ghz-bridge-reset FAIL"; exit 1; }
