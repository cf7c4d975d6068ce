# Layout stages, each restarting from the database of the stage before. $(PNR_RUN) comes from tools/tools.mk.

BUILD ?= build
LAYOUT_DIR ?= $(BUILD)/layout
LAYOUT_NETLIST ?= $(BUILD)/synth/quartzsite_tpf.v
LAYOUT_SDC ?= constraints/flow.sdc
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD ?= openroad
PYTHON ?= python3

LAYOUT_ENV = PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DIR=$(LAYOUT_DIR) NETLIST=$(LAYOUT_NETLIST) LAYOUT_SDC=$(LAYOUT_SDC)
LAYOUT_COMMON = flow/common.tcl flow/settings.tcl flow/synchronizers.tcl
LAYOUT_SDC_FILES = $(wildcard constraints/*.sdc)

# One stage: script, log beside the database, and the log's tail on failure
define layout_stage
	@mkdir -p $(LAYOUT_DIR)
	$(LAYOUT_ENV) $(PNR_RUN) $(1) > $(LAYOUT_DIR)/$(2).log 2>&1 || { tail -40 $(LAYOUT_DIR)/$(2).log; exit 1; }
	@grep -h -E '^(spare|core|cells|narrowest|grid vias|scan|chain|M7|macros|supplies|check_setup)' $(LAYOUT_DIR)/$(2).log || true
endef

# Each stage has a stamp beside its database, written by the stamp macro of the Makefile: the hash
# of the stage's inputs, its settings and the tool's version. The stamp is rewritten only when that
# changes, so a stage reruns on new content, not on a newer date, and a stage whose input database
# came out the same is not redone.
LAYOUT_SETTINGS = '$(PNR_VERSION)' '$(LAYOUT_ENV) $(PNR_RUN)' 'trial $(LAYOUT_TRIAL_SETTINGS)'
LAYOUT_TRIAL_FILES = $(wildcard $(LAYOUT_TRIAL_SETTINGS))

define layout_stamp
	@mkdir -p $(@D)
	$(call stamp,$(1),$(LAYOUT_SETTINGS))
endef

# floorplan, by the level's own script where its macro rows differ
LAYOUT_FLOORPLAN ?= flow/floorplan.tcl
FLOORPLAN_INPUTS = $(LAYOUT_FLOORPLAN) $(LAYOUT_COMMON) $(LAYOUT_TRIAL_FILES) $(LAYOUT_NETLIST) $(LAYOUT_SDC_FILES)
$(LAYOUT_DIR)/1_floorplan.sha256: $(FLOORPLAN_INPUTS) FORCE
	$(call layout_stamp,$(FLOORPLAN_INPUTS))

$(LAYOUT_DIR)/1_floorplan.odb: $(LAYOUT_DIR)/1_floorplan.sha256
	$(call layout_stage,$(LAYOUT_FLOORPLAN),1_floorplan)

# power grid
PDN_INPUTS = flow/pdn.tcl $(LAYOUT_COMMON) $(LAYOUT_TRIAL_FILES) $(LAYOUT_DIR)/1_floorplan.odb
$(LAYOUT_DIR)/2_1_pdn.sha256: $(PDN_INPUTS) FORCE
	$(call layout_stamp,$(PDN_INPUTS))

$(LAYOUT_DIR)/2_1_pdn.odb: $(LAYOUT_DIR)/2_1_pdn.sha256
	$(call layout_stage,flow/pdn.tcl,2_1_pdn)

# scan swap
SCAN_SWAP_INPUTS = flow/scan_swap.tcl $(LAYOUT_COMMON) $(LAYOUT_TRIAL_FILES) $(LAYOUT_DIR)/2_1_pdn.odb
$(LAYOUT_DIR)/2_2_scan_swap.sha256: $(SCAN_SWAP_INPUTS) FORCE
	$(call layout_stamp,$(SCAN_SWAP_INPUTS))

$(LAYOUT_DIR)/2_2_scan_swap.odb: $(LAYOUT_DIR)/2_2_scan_swap.sha256
	$(call layout_stage,flow/scan_swap.tcl,2_2_scan_swap)

# placement, with the scan stitch
PLACE_INPUTS = flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl $(LAYOUT_COMMON) $(LAYOUT_TRIAL_FILES) \
  $(LAYOUT_DIR)/2_2_scan_swap.odb $(LAYOUT_SDC_FILES)
$(LAYOUT_DIR)/3_place.sha256: $(PLACE_INPUTS) FORCE
	$(call layout_stamp,$(PLACE_INPUTS))

$(LAYOUT_DIR)/3_place.odb: $(LAYOUT_DIR)/3_place.sha256
	$(call layout_stage,flow/place.tcl,3_place)
	@cat $(LAYOUT_DIR)/reports/place_summary.txt

# pictures, from the placed DEF
PICTURE_INPUTS = scripts/layout_picture.py scripts/layout_def.py $(LAYOUT_DIR)/3_place.odb
$(LAYOUT_DIR)/3_place_png.sha256: $(PICTURE_INPUTS) FORCE
	$(call layout_stamp,$(PICTURE_INPUTS) $(LAYOUT_DIR)/3_place.def)

$(LAYOUT_DIR)/3_place.png: $(LAYOUT_DIR)/3_place_png.sha256
	$(PYTHON) scripts/layout_picture.py --lef-dir $(PLATFORM_DIR)/lef $(LAYOUT_DIR)/3_place.def $@

CONGESTION_INPUTS = flow/congestion_map.tcl $(LAYOUT_DIR)/3_place.odb
$(LAYOUT_DIR)/3_place_congestion.sha256: $(CONGESTION_INPUTS) FORCE
	$(call layout_stamp,$(CONGESTION_INPUTS) $(LAYOUT_DIR)/3_place.def)

$(LAYOUT_DIR)/3_place_congestion.png: $(LAYOUT_DIR)/3_place_congestion.sha256
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) MAP_DEF=$(LAYOUT_DIR)/3_place.def MAP_PNG=$@ \
	  $(OPENROAD) -no_splash -exit flow/congestion_map.tcl > $(LAYOUT_DIR)/congestion_map.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/congestion_map.log; exit 1; }

# ECO trial on the base placement
ECO_TRIAL_INPUTS = flow/eco_trial.tcl $(LAYOUT_COMMON) $(LAYOUT_TRIAL_FILES) $(LAYOUT_DIR)/3_place.odb $(LAYOUT_SDC_FILES)
$(LAYOUT_DIR)/eco_trial.sha256: $(ECO_TRIAL_INPUTS) FORCE
	$(call layout_stamp,$(ECO_TRIAL_INPUTS))

$(LAYOUT_DIR)/eco_trial.odb: $(LAYOUT_DIR)/eco_trial.sha256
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
