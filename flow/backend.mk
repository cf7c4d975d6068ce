# Clock tree, routing, final database and GDS, each from the database of the stage before, and
# the checks of skew, SLVT share and IR feed points. Included after flow/layout.mk; $(PNR_RUN)
# comes from tools/tools.mk.

KLAYOUT ?= klayout
BACKEND_SETTINGS = flow/settings.tcl
BACKEND_LEFS = $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef fakeram_256x128.lef \
  fakeregfile_128x64.lef)
CELL_GDS = $(addprefix $(PLATFORM_DIR)/gds/,asap7sc7p5t_28_R_220121a.gds asap7sc7p5t_28_L_220121a.gds \
  asap7sc7p5t_28_SL_220121a.gds)
# The kit ships its SRAMs as abstracts without a layout; their cells stay empty in the GDS.
GDS_ALLOW_EMPTY = fake.*
REPORTS = $(LAYOUT_DIR)/reports

# One stage: extra environment, script, log beside the database, and the log's tail on failure
define backend_stage
	@mkdir -p $(REPORTS)
	$(LAYOUT_ENV) $(1) $(PNR_RUN) $(2) > $(LAYOUT_DIR)/$(3).log 2>&1 || { tail -40 $(LAYOUT_DIR)/$(3).log; exit 1; }
endef

# Each stage reruns when the hash of its inputs changes, as the layout stages do
CTS_INPUTS = flow/cts.tcl $(BACKEND_SETTINGS) $(LAYOUT_COMMON) $(LAYOUT_TRIAL_FILES) $(LAYOUT_DIR)/3_place.odb $(LAYOUT_SDC_FILES)
$(LAYOUT_DIR)/4_cts.sha256: $(CTS_INPUTS) FORCE
	$(call layout_stamp,$(CTS_INPUTS))

$(LAYOUT_DIR)/4_cts.odb: $(LAYOUT_DIR)/4_cts.sha256
	$(call backend_stage,,flow/cts.tcl,4_cts)
	@cat $(REPORTS)/cts_summary.txt

GLOBAL_ROUTE_INPUTS = flow/route.tcl $(BACKEND_SETTINGS) $(LAYOUT_COMMON) $(LAYOUT_TRIAL_FILES) $(LAYOUT_DIR)/4_cts.odb $(LAYOUT_SDC_FILES)
$(LAYOUT_DIR)/5_1_global.sha256: $(GLOBAL_ROUTE_INPUTS) FORCE
	$(call layout_stamp,$(GLOBAL_ROUTE_INPUTS))

$(LAYOUT_DIR)/5_1_global.odb: $(LAYOUT_DIR)/5_1_global.sha256
	$(call backend_stage,ROUTE_STEP=global,flow/route.tcl,5_1_global)
	@cat $(REPORTS)/global_route_summary.txt

DETAILED_ROUTE_INPUTS = flow/route.tcl $(BACKEND_SETTINGS) $(LAYOUT_COMMON) $(LAYOUT_TRIAL_FILES) $(LAYOUT_DIR)/5_1_global.odb $(LAYOUT_SDC_FILES)
$(LAYOUT_DIR)/5_route.sha256: $(DETAILED_ROUTE_INPUTS) FORCE
	$(call layout_stamp,$(DETAILED_ROUTE_INPUTS))

$(LAYOUT_DIR)/5_route.odb: $(LAYOUT_DIR)/5_route.sha256
	$(call backend_stage,ROUTE_STEP=detailed,flow/route.tcl,5_route)
	@cat $(REPORTS)/detailed_route_summary.txt

FINISH_INPUTS = flow/finish.tcl $(BACKEND_SETTINGS) $(LAYOUT_COMMON) $(LAYOUT_TRIAL_FILES) $(LAYOUT_DIR)/5_route.odb $(LAYOUT_SDC_FILES)
$(LAYOUT_DIR)/6_final.sha256: $(FINISH_INPUTS) FORCE
	$(call layout_stamp,$(FINISH_INPUTS))

$(LAYOUT_DIR)/6_final.odb: $(LAYOUT_DIR)/6_final.sha256
	$(call backend_stage,,flow/finish.tcl,6_final)
	@cat $(REPORTS)/finish_summary.txt

$(LAYOUT_DIR)/6_final.def: $(LAYOUT_DIR)/6_final.odb
	@test -s $@

GDS_INPUTS = flow/stream_gds.py $(LAYOUT_DIR)/6_final.def
$(LAYOUT_DIR)/6_final_gds.sha256: $(GDS_INPUTS) FORCE
	$(call layout_stamp,$(GDS_INPUTS))

$(LAYOUT_DIR)/6_final.gds: $(LAYOUT_DIR)/6_final_gds.sha256 $(LAYOUT_DIR)/6_final.odb
	$(KLAYOUT) -zz -r flow/stream_gds.py -rd def_file=$(LAYOUT_DIR)/6_final.def -rd gds_file=$@ \
	  -rd lyt_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(BACKEND_LEFS)" -rd cell_gds="$(CELL_GDS)" \
	  -rd allow_empty='$(GDS_ALLOW_EMPTY)' > $(LAYOUT_DIR)/6_final_gds.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/6_final_gds.log; rm -f $@; exit 1; }
	@grep '^stream_gds' $(LAYOUT_DIR)/6_final_gds.log

.PHONY: cts global-route route finish gds clock-skew slvt-share backend-checks
cts: $(LAYOUT_DIR)/4_cts.odb
global-route: $(LAYOUT_DIR)/5_1_global.odb
route: $(LAYOUT_DIR)/5_route.odb
finish: $(LAYOUT_DIR)/6_final.odb
gds: $(LAYOUT_DIR)/6_final.gds

# core_clk skew over every sink at SS, TT and FF, on the stage named (extracted once routed)
SKEW_STAGE ?= 6_final
SKEW_REPORT = $(REPORTS)/clock_skew_$(SKEW_STAGE).txt
SKEW_SDC ?= constraints/func.sdc
# Port registers stay within 5% of the period of the mean arrival, as the specification's clock rule has it
SKEW_PORT_WINDOW_PS ?= 58.8
clock-skew: $(LAYOUT_DIR)/$(SKEW_STAGE).odb scripts/clock_skew.tcl scripts/clock_skew.py
	@mkdir -p $(REPORTS)
	PLATFORM_DIR=$(PLATFORM_DIR) SKEW_DESIGN=$< SKEW_SDC=$(SKEW_SDC) SKEW_REPORT=$(SKEW_REPORT) \
	  $(PNR_RUN) scripts/clock_skew.tcl > $(LAYOUT_DIR)/clock_skew_$(SKEW_STAGE).log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/clock_skew_$(SKEW_STAGE).log; rm -f $(SKEW_REPORT); exit 1; }
	$(PYTHON) scripts/clock_skew.py $(SKEW_REPORT) --port-window-ps $(SKEW_PORT_WINDOW_PS)

# Settling time of every synchronizer at SS, from the final DEF and its SPEF in the level's mode
SETTLING_SDC ?= constraints/func.sdc
SETTLING_REPORT = $(REPORTS)/settling.txt
.PHONY: settling eco-settling eco2-settling eco3-settling 1ghz-settling compact-settling
settling: $(LAYOUT_DIR)/6_final.def flow/settling.tcl flow/synchronizers.tcl $(BACKEND_SETTINGS)
	@mkdir -p $(REPORTS)
	PLATFORM_DIR=$(PLATFORM_DIR) SETTLING_DEF=$< SETTLING_SPEF=$(LAYOUT_DIR)/6_final.spef SETTLING_SDC=$(SETTLING_SDC) \
	  SETTLING_REPORT=$(SETTLING_REPORT) $(PNR_RUN) flow/settling.tcl > $(LAYOUT_DIR)/settling.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/settling.log; test -s $(SETTLING_REPORT) && cat $(SETTLING_REPORT); rm -f $(SETTLING_REPORT); exit 1; }
	@cat $(SETTLING_REPORT)

# Each level's own, on its final layout in its sign-off mode. The revisions and the derivative
# take the floorplan revision's mode, the grade its own. -o keeps make from rebuilding the layout.
SETTLING_KEEP = $(foreach file,6_final.odb 6_final.def,-o $(1)/$(file))
eco-settling:
	$(MAKE) --no-print-directory $(call SETTLING_KEEP,$(ECO_DIR)) settling LAYOUT_DIR=$(ECO_DIR) SETTLING_SDC=eco/constraints/func.sdc
eco2-settling:
	$(MAKE) --no-print-directory $(call SETTLING_KEEP,$(ECO2_DIR)) settling LAYOUT_DIR=$(ECO2_DIR) SETTLING_SDC=eco/constraints/func.sdc
eco3-settling:
	$(MAKE) --no-print-directory $(call SETTLING_KEEP,$(ECO3_DIR)) settling LAYOUT_DIR=$(ECO3_DIR) SETTLING_SDC=eco/constraints/func.sdc
1ghz-settling:
	$(GRADE_MAKE) $(GRADE_KEEP) settling SETTLING_SDC=1ghz/constraints/func.sdc
compact-settling:
	$(COMPACT_MAKE) $(COMPACT_KEEP) settling SETTLING_SDC=eco/constraints/func.sdc

# MTBF of the chip's synchronizers from each level's settling table. A missing table fails.
MTBF_TABLES ?= $(foreach dir,$(LAYOUT_DIR) $(ECO_DIR) $(ECO2_DIR) $(ECO3_DIR) $(GRADE_DIR) $(COMPACT_DIR),\
  $(dir)/reports/settling.txt)
.PHONY: mtbf
mtbf:
	$(PYTHON) scripts/mtbf.py $(MTBF_TABLES)

slvt-share: $(LAYOUT_DIR)/6_final.odb scripts/slvt_share.py
	$(PYTHON) scripts/slvt_share.py $(LAYOUT_DIR)/6_final.def

backend-checks: clock-skew slvt-share

# picture of the routed layout
.PHONY: final-picture
final-picture: $(LAYOUT_DIR)/6_final.png
$(LAYOUT_DIR)/6_final.png: flow/layout_image.tcl $(LAYOUT_DIR)/6_final.def
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) IMAGE_DEF=$(LAYOUT_DIR)/6_final.def IMAGE_PNG=$@ IMAGE_WIDTH=480 \
	  $(OPENROAD) -no_splash -exit flow/layout_image.tcl > $(LAYOUT_DIR)/6_final_png.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/6_final_png.log; exit 1; }

# Summary picture of the final layout: named macros, pin groups, M7 bands and cell density. For a
# revision, run it with LAYOUT_DIR=$(BUILD)/eco and -o $(BUILD)/eco/6_final.def, because that DEF
# comes from the revision's rules and the stages above would otherwise try to rebuild it.
.PHONY: final-summary-picture
final-summary-picture: $(LAYOUT_DIR)/6_final_summary.png
$(LAYOUT_DIR)/6_final_summary.png: scripts/layout_summary.py scripts/layout_def.py $(LAYOUT_DIR)/6_final.def
	$(PYTHON) scripts/layout_summary.py --lef-dir $(PLATFORM_DIR)/lef $(LAYOUT_DIR)/6_final.def $@

# Setup at SS by path class on the stage named, for the run records
CLASS_STAGE ?= 6_final
CLASS_SDC ?= constraints/func.sdc
CLASS_REPORT = $(REPORTS)/path_classes_$(CLASS_STAGE).txt
CLASS_CLOCKS = $(if $(filter 3_place,$(CLASS_STAGE)),ideal,propagated)
CLASS_PARASITICS = $(if $(filter 6_final,$(CLASS_STAGE)),$(LAYOUT_DIR)/6_final.spef,placement)
.PHONY: path-classes
path-classes: $(LAYOUT_DIR)/$(CLASS_STAGE).odb scripts/path_classes.tcl
	@mkdir -p $(REPORTS)
	PLATFORM_DIR=$(PLATFORM_DIR) CLASS_DESIGN=$< CLASS_SDC=$(CLASS_SDC) CLASS_REPORT=$(CLASS_REPORT) \
	  CLASS_CLOCKS=$(CLASS_CLOCKS) CLASS_PARASITICS=$(CLASS_PARASITICS) \
	  $(PNR_RUN) scripts/path_classes.tcl > $(LAYOUT_DIR)/path_classes_$(CLASS_STAGE).log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/path_classes_$(CLASS_STAGE).log; rm -f $(CLASS_REPORT); exit 1; }
	@cat $(CLASS_REPORT)

# Global routes by layer, for comparing floorplans at global route
GUIDE_REPORT = $(REPORTS)/global_route_layers.txt
.PHONY: guide-lengths
guide-lengths: $(LAYOUT_DIR)/5_1_global.odb scripts/guide_lengths.tcl
	@mkdir -p $(REPORTS)
	GUIDE_DESIGN=$< GUIDE_REPORT=$(GUIDE_REPORT) $(PNR_RUN) scripts/guide_lengths.tcl > $(LAYOUT_DIR)/guide_lengths.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/guide_lengths.log; rm -f $(GUIDE_REPORT); exit 1; }
	@cat $(GUIDE_REPORT)
