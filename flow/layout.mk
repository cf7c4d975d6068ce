# Layout stages, each restarting from the database of the stage before. $(PNR_RUN) comes from tools/tools.mk.

BUILD ?= build
LAYOUT_DIR ?= $(BUILD)/layout
LAYOUT_NETLIST ?= $(BUILD)/synth/quartzsite_tpf.v
LAYOUT_SDC ?= constraints/flow.sdc
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD ?= openroad
PYTHON ?= python3

LAYOUT_ENV = PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DIR=$(LAYOUT_DIR) NETLIST=$(LAYOUT_NETLIST) LAYOUT_SDC=$(LAYOUT_SDC)
LAYOUT_COMMON = flow/common.tcl flow/settings.tcl
LAYOUT_SDC_FILES = $(wildcard constraints/*.sdc)

# One stage: script, log beside the database, and the log's tail on failure
define layout_stage
	@mkdir -p $(LAYOUT_DIR)
	$(LAYOUT_ENV) $(PNR_RUN) $(1) > $(LAYOUT_DIR)/$(2).log 2>&1 || { tail -40 $(LAYOUT_DIR)/$(2).log; exit 1; }
	@grep -h -E '^(core|cells|narrowest|grid vias|scan|chain|M7)' $(LAYOUT_DIR)/$(2).log || true
endef

$(LAYOUT_DIR)/1_floorplan.odb: flow/floorplan.tcl $(LAYOUT_COMMON) $(LAYOUT_NETLIST) $(LAYOUT_SDC_FILES)
	$(call layout_stage,flow/floorplan.tcl,1_floorplan)

$(LAYOUT_DIR)/2_1_pdn.odb: flow/pdn.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/1_floorplan.odb
	$(call layout_stage,flow/pdn.tcl,2_1_pdn)

$(LAYOUT_DIR)/2_2_scan_swap.odb: flow/scan_swap.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/2_1_pdn.odb
	$(call layout_stage,flow/scan_swap.tcl,2_2_scan_swap)

$(LAYOUT_DIR)/3_place.odb: flow/place.tcl flow/scan_stitch.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/2_2_scan_swap.odb $(LAYOUT_SDC_FILES)
	$(call layout_stage,flow/place.tcl,3_place)
	@cat $(LAYOUT_DIR)/reports/place_summary.txt

$(LAYOUT_DIR)/3_place.png: scripts/layout_picture.py scripts/layout_def.py $(LAYOUT_DIR)/3_place.odb
	$(PYTHON) scripts/layout_picture.py --lef-dir $(PLATFORM_DIR)/lef $(LAYOUT_DIR)/3_place.def $@

$(LAYOUT_DIR)/3_place_congestion.png: flow/congestion_map.tcl $(LAYOUT_DIR)/3_place.odb
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) MAP_DEF=$(LAYOUT_DIR)/3_place.def MAP_PNG=$@ \
	  $(OPENROAD) -no_splash -exit flow/congestion_map.tcl > $(LAYOUT_DIR)/congestion_map.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/congestion_map.log; exit 1; }

$(LAYOUT_DIR)/eco_trial.odb: flow/eco_trial.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/3_place.odb
	$(call layout_stage,flow/eco_trial.tcl,eco_trial)
	@cat $(LAYOUT_DIR)/reports/eco_trial_summary.txt

.PHONY: floorplan pdn scan-swap place layout-picture congestion-map check-floorplan eco-trial
floorplan: $(LAYOUT_DIR)/1_floorplan.odb
pdn: $(LAYOUT_DIR)/2_1_pdn.odb
scan-swap: $(LAYOUT_DIR)/2_2_scan_swap.odb
place: $(LAYOUT_DIR)/3_place.odb
layout-picture: $(LAYOUT_DIR)/3_place.png
congestion-map: $(LAYOUT_DIR)/3_place_congestion.png
eco-trial: $(LAYOUT_DIR)/eco_trial.odb

check-floorplan: $(LAYOUT_DIR)/3_place.odb
	$(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl --lef-dir $(PLATFORM_DIR)/lef \
	  --floorplan $(LAYOUT_DIR)/2_2_scan_swap.def --placed $(LAYOUT_DIR)/3_place.def \
	  --chains $(LAYOUT_DIR)/scan_chains.txt
