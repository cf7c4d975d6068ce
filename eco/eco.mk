# Floorplan revision quartzsite_tpf_eco: the request port moves to the south edge, in rounds on the
# base's routed database. Included by the Makefile after flow/backend.mk.

ECO_DIR ?= $(BUILD)/eco
ECO_BASE_DIR ?= $(LAYOUT_DIR)
ECO_TRIAL_DIR ?= $(BUILD)/eco_trial
ECO_SDC ?= eco/constraints/func.sdc
ECO_ROUNDS := 1
ECO_LAST_ROUND := $(lastword $(ECO_ROUNDS))
ECO_REPORTS = $(ECO_DIR)/reports

ECO_ENV = PLATFORM_DIR=$(PLATFORM_DIR) ECO_DIR=$(ECO_DIR) ECO_SDC=$(ECO_SDC)
ECO_COMMON = eco/common.tcl flow/settings.tcl flow/synchronizers.tcl
ECO_SDC_FILES = $(wildcard eco/constraints/*.sdc) $(LAYOUT_SDC_FILES)
ECO_SETTINGS = '$(PNR_VERSION)' '$(ECO_ENV) $(PNR_RUN)'

# The base's databases are hashed into the stamps but are no prerequisites, so that make never
# rebuilds the base from here. A new base changes the hash and reruns every round.
ECO_BASE_FINAL = $(ECO_BASE_DIR)/6_final.odb

# One stage: extra environment, script, log beside the database, and the log's tail on failure
define eco_stage
	@mkdir -p $(ECO_REPORTS)
	$(ECO_ENV) $(1) $(PNR_RUN) $(2) > $(3).log 2>&1 || { tail -40 $(3).log; exit 1; }
endef

define eco_stamp
	@mkdir -p $(@D)
	$(call stamp,$(1),$(ECO_SETTINGS))
endef

# round 0: the base timed with the revision's constraints, for the port comparisons
ECO_BASE_REPORT_INPUTS = eco/base_report.tcl $(ECO_COMMON) $(ECO_SDC_FILES)
$(ECO_DIR)/round_0.sha256: $(ECO_BASE_REPORT_INPUTS) FORCE
	$(call eco_stamp,$(ECO_BASE_REPORT_INPUTS) $(ECO_BASE_FINAL))

$(ECO_REPORTS)/round_0_ports.txt: $(ECO_DIR)/round_0.sha256
	$(call eco_stage,ECO_INPUT=$(ECO_BASE_FINAL),eco/base_report.tcl,$(ECO_DIR)/round_0)
	@cat $(ECO_REPORTS)/round_0_timing.txt

# pins
ECO_PINS_INPUTS = eco/pins.tcl flow/common.tcl flow/settings.tcl
$(ECO_DIR)/1_pins.sha256: $(ECO_PINS_INPUTS) FORCE
	$(call eco_stamp,$(ECO_PINS_INPUTS) $(ECO_BASE_FINAL))

$(ECO_DIR)/1_pins.odb: $(ECO_DIR)/1_pins.sha256
	$(call eco_stage,LAYOUT_DIR=$(ECO_DIR) ECO_START=$(ECO_BASE_FINAL) ECO_STAGE=1_pins,eco/pins.tcl,$(ECO_DIR)/1_pins)
	@grep -h '^request pins' $(ECO_DIR)/1_pins.log

# rounds, each on the database of the one before
eco_round_input = $(if $(filter 1,$(1)),$(ECO_DIR)/1_pins.odb,$(ECO_DIR)/round_$(shell expr $(1) - 1).odb)
define eco_round
ECO_ROUND_$(1)_INPUTS = eco/round_$(1).tcl $$(ECO_COMMON) $$(ECO_SDC_FILES) $$(call eco_round_input,$(1)) \
  $$(ECO_REPORTS)/round_0_ports.txt
$$(ECO_DIR)/round_$(1).sha256: $$(ECO_ROUND_$(1)_INPUTS) FORCE
	$$(call eco_stamp,$$(ECO_ROUND_$(1)_INPUTS))

$$(ECO_DIR)/round_$(1).odb: $$(ECO_DIR)/round_$(1).sha256
	$$(call eco_stage,ECO_INPUT=$$(call eco_round_input,$(1)),eco/round_$(1).tcl,$$(ECO_DIR)/round_$(1))
	@cat $$(ECO_REPORTS)/round_$(1)_summary.txt
endef
$(foreach round,$(ECO_ROUNDS),$(eval $(call eco_round,$(round))))

# final database, with the base's finishing script on the last round's routed database
ECO_FINISH_INPUTS = flow/finish.tcl flow/settings.tcl $(ECO_DIR)/round_$(ECO_LAST_ROUND).odb
$(ECO_DIR)/6_final.sha256: $(ECO_FINISH_INPUTS) FORCE
	$(call eco_stamp,$(ECO_FINISH_INPUTS))

$(ECO_DIR)/6_final.odb: $(ECO_DIR)/6_final.sha256
	cp $(ECO_DIR)/round_$(ECO_LAST_ROUND).odb $(ECO_DIR)/5_route.odb
	grep '^router_violations' $(ECO_REPORTS)/round_$(ECO_LAST_ROUND)_summary.txt > $(ECO_REPORTS)/detailed_route_summary.txt
	$(call eco_stage,LAYOUT_DIR=$(ECO_DIR),flow/finish.tcl,$(ECO_DIR)/6_final)
	@cat $(ECO_REPORTS)/finish_summary.txt

$(ECO_DIR)/6_final.def $(ECO_DIR)/6_final.v: $(ECO_DIR)/6_final.odb
	@test -s $@

$(ECO_DIR)/6_final.gds: $(ECO_DIR)/6_final.def flow/stream_gds.py
	$(KLAYOUT) -zz -r flow/stream_gds.py -rd def_file=$(ECO_DIR)/6_final.def -rd gds_file=$@ \
	  -rd lyt_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(BACKEND_LEFS)" -rd cell_gds="$(CELL_GDS)" \
	  -rd allow_empty='$(GDS_ALLOW_EMPTY)' > $(ECO_DIR)/6_final_gds.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/6_final_gds.log; rm -f $@; exit 1; }
	@grep '^stream_gds' $(ECO_DIR)/6_final_gds.log

# Scan is frozen, so the chains are the base's
$(ECO_DIR)/scan_chains.txt: FORCE
	@mkdir -p $(@D)
	@cmp -s $(ECO_BASE_DIR)/scan_chains.txt $@ || cp $(ECO_BASE_DIR)/scan_chains.txt $@

.PHONY: eco eco-skew eco-count eco-check-floorplan eco-equiv eco-trial eco-trial-check
eco: $(ECO_DIR)/6_final.gds $(ECO_DIR)/scan_chains.txt

# Checks on the final layout. The skew check runs the base's rule on the revision's database, and
# -o keeps make from tracing that database back through the base's stages.
eco-skew: $(ECO_DIR)/6_final.odb
	$(MAKE) --no-print-directory -o $(ECO_DIR)/6_final.odb clock-skew LAYOUT_DIR=$(ECO_DIR)

# The specification lets the revision add, resize or move at most 3% of the base's instances.
ECO_CHANGE_LIMIT_PCT = 3
eco-count: $(ECO_DIR)/6_final.def
	$(PYTHON) eco/count_changes.py --base $(ECO_BASE_DIR)/6_final.def --revision $(ECO_DIR)/6_final.def \
	  --limit-pct $(ECO_CHANGE_LIMIT_PCT)

ECO_PIN_SIDES = --pin-side pf_=south-west
eco-check-floorplan: $(ECO_DIR)/6_final.def $(ECO_DIR)/scan_chains.txt
	$(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl --lef-dir $(PLATFORM_DIR)/lef \
	  --floorplan $(ECO_BASE_DIR)/2_2_scan_swap.def --placed $(ECO_DIR)/6_final.def \
	  --chains $(ECO_DIR)/scan_chains.txt $(ECO_PIN_SIDES)

eco-equiv: $(ECO_DIR)/6_final.v
	$(MAKE) --no-print-directory equiv NETLIST=$(ECO_DIR)/6_final.v EQUIV_DIR=$(BUILD)/eco_equiv

# Trial of the pin stage on the base's placement, for the landing checks
ECO_TRIAL_INPUTS = eco/pins.tcl flow/common.tcl flow/settings.tcl
$(ECO_TRIAL_DIR)/1_pins.sha256: $(ECO_TRIAL_INPUTS) FORCE
	$(call eco_stamp,$(ECO_TRIAL_INPUTS) $(ECO_BASE_DIR)/3_place.odb)

$(ECO_TRIAL_DIR)/1_pins.def: $(ECO_TRIAL_DIR)/1_pins.sha256
	@mkdir -p $(ECO_TRIAL_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DIR=$(ECO_TRIAL_DIR) ECO_START=$(ECO_BASE_DIR)/3_place.odb ECO_STAGE=1_pins \
	  $(PNR_RUN) eco/pins.tcl > $(ECO_TRIAL_DIR)/1_pins.log 2>&1 || { tail -40 $(ECO_TRIAL_DIR)/1_pins.log; exit 1; }
	@grep -h '^request pins' $(ECO_TRIAL_DIR)/1_pins.log

eco-trial: $(ECO_TRIAL_DIR)/1_pins.def

eco-trial-check: $(ECO_TRIAL_DIR)/1_pins.def
	$(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl --lef-dir $(PLATFORM_DIR)/lef \
	  --floorplan $(ECO_BASE_DIR)/2_2_scan_swap.def --placed $(ECO_TRIAL_DIR)/1_pins.def \
	  --chains $(ECO_BASE_DIR)/scan_chains.txt $(ECO_PIN_SIDES)
