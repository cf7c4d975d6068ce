# Hand-off views of the final database: GDS, abstract LEF, timing models, netlist, SPEF and the
# mode constraints. Included after flow/backend.mk; $(PNR_RUN) comes from tools/tools.mk.

VIEWS_DIR ?= $(BUILD)/views
VIEWS_TOP := quartzsite_tpf
VIEWS_CORNERS := SS TT FF
VIEWS_MODES := func shift
VIEWS_ENV = PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DIR=$(LAYOUT_DIR) VIEWS_DIR=$(VIEWS_DIR)
FINAL_DB = $(LAYOUT_DIR)/6_final.odb
VIEWS_BASE = $(VIEWS_DIR)/$(VIEWS_TOP)

# ASAP7 has one set of extraction rules, so one SPEF serves every corner.
VIEWS_FILES = $(VIEWS_BASE).gds $(VIEWS_BASE).lef $(VIEWS_BASE).v $(VIEWS_BASE).spef \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_BASE)_$(corner).lib) \
  $(foreach mode,$(VIEWS_MODES),$(VIEWS_BASE)_$(mode).sdc)

# One session: step, extra environment, log beside the views, the log's tail on failure, and a
# missing or empty output fails
define views_session
	@mkdir -p $(VIEWS_DIR)
	$(VIEWS_ENV) VIEWS_STEP=$(1) $(2) $(PNR_RUN) flow/views.tcl > $(VIEWS_DIR)/$(3).log 2>&1 \
	  || { tail -30 $(VIEWS_DIR)/$(3).log; exit 1; }
	@for file in $@; do test -s $$file || { echo "$$file is missing or empty"; exit 1; }; done
endef

define views_copy
	@mkdir -p $(VIEWS_DIR)
	@test -s $< || { echo "$< is missing or empty"; exit 1; }
	cp $< $@
endef

$(VIEWS_BASE).gds: $(LAYOUT_DIR)/6_final.gds
	$(views_copy)

# The finish stage writes its netlist beside its database.
$(LAYOUT_DIR)/6_final.v: $(FINAL_DB)
	@test -s $@ || { echo "$@ is missing or empty"; exit 1; }

$(VIEWS_BASE).v: $(LAYOUT_DIR)/6_final.v
	$(views_copy)

$(VIEWS_BASE).lef $(VIEWS_BASE).spef &: flow/views.tcl $(BACKEND_SETTINGS) $(FINAL_DB)
	$(call views_session,abstract,,abstract)
	@grep -h '^views:' $(VIEWS_DIR)/abstract.log

# Timing models, one corner a session: with several loaded, every model takes the slow corner's
# clock-to-output.
$(VIEWS_BASE)_%.lib: flow/views.tcl $(BACKEND_SETTINGS) $(FINAL_DB) $(VIEWS_BASE).spef $(LAYOUT_SDC_FILES)
	$(call views_session,timing,VIEWS_CORNER=$*,timing_$*)

# Mode constraints, each one file with its pieces written in place. The port budgets still count
# from the mean clock arrival through the sign-off helper that ports.sdc sources.
$(VIEWS_BASE)_%.sdc: constraints/%.sdc scripts/flatten_sdc.py $(LAYOUT_SDC_FILES)
	@mkdir -p $(VIEWS_DIR)
	$(PYTHON) scripts/flatten_sdc.py $< $@ --header "Quartzsite-TPF $* mode, copied from constraints/$*.sdc with its pieces"
	@test -s $@ || { echo "$@ is missing or empty"; exit 1; }

# Read back: the abstract and netlist in the open timer and router, each model's pins against the
# netlist's ports, the SPEF on the netlist, and the clock-to-output falling from SS to TT to FF
VIEWS_REPORT = $(VIEWS_DIR)/views_check.txt
$(VIEWS_REPORT): flow/views_check.tcl scripts/liberty_corners.py $(VIEWS_FILES)
	PLATFORM_DIR=$(PLATFORM_DIR) VIEWS_DIR=$(VIEWS_DIR) VIEWS_CORNERS="$(VIEWS_CORNERS)" \
	  $(OPENROAD) -exit -no_splash -threads $(THREADS) flow/views_check.tcl > $(VIEWS_DIR)/views_check.log 2>&1 \
	  || { grep -E '^views|Error' $(VIEWS_DIR)/views_check.log | tail -20; exit 1; }
	grep -h '^views:' $(VIEWS_DIR)/views_check.log > $@.new
	$(PYTHON) scripts/liberty_corners.py --corners "$(VIEWS_CORNERS)" \
	  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_BASE)_$(corner).lib) >> $@.new \
	  || { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@

.PHONY: views
views: $(VIEWS_REPORT)
	@cat $(VIEWS_REPORT)
	@ls -l $(VIEWS_FILES)
