# Speed grade quartzsite_tpf_1ghz: the metal-only revision's function (the RTL with both patches)
# at core_clk 1.000 ns, laid out afresh in the 850 MHz levels' outline with the floorplan
# revision's pin plan. The grade runs the base's stage scripts with its own netlist, constraints and
# settings in build/1ghz. Included by the Makefile after eco3/eco3.mk.

GRADE_DIR ?= $(BUILD)/1ghz
GRADE_SRC = $(GRADE_DIR)/src
GRADE_SDC = 1ghz/constraints/flow.sdc
GRADE_SDC_FILES = $(wildcard constraints/*.sdc 1ghz/constraints/*.sdc)
GRADE_SETTINGS = 1ghz/settings.tcl

# the patched copy, with its vectors made again by the patched model
GRADE_SRC_INPUTS = $(ECO2_PATCH) $(ECO3_PATCH) $(RTL_LIST) $(RTL_FILES) $(wildcard model/*.py) $(wildcard tests/*.py) \
  $(wildcard tests/cases/*.stim tests/cases/drops/*.stim) $(wildcard tb/*.sv tb/*.svh tb/*.f tb/*.mk tb/cases.list)
$(GRADE_DIR)/src.sha256: FORCE
	@mkdir -p $(@D)
	$(call stamp,$(GRADE_SRC_INPUTS),'$(ECO2_COPIED)')

$(GRADE_SRC)/rtl/files.f: $(GRADE_DIR)/src.sha256
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)
	cp -r $(ECO2_COPIED) $(GRADE_SRC)/
	patch -p1 --no-backup-if-mismatch -d $(GRADE_SRC) < $(ECO2_PATCH)
	patch -p1 --no-backup-if-mismatch -d $(GRADE_SRC) < $(ECO3_PATCH)
	$(PYTHON) $(GRADE_SRC)/model/gen_cases.py --output $(GRADE_SRC)/tests/cases
	sed -i -e 's|^rtl/|$(GRADE_SRC)/rtl/|' $(GRADE_SRC)/rtl/files.f
	printf '%s\n' '+incdir+$(GRADE_SRC)/tb' '-f $(GRADE_SRC)/rtl/files.f' $(MACRO_MODELS) \
	  $$(grep '^tb/' $(GRADE_SRC)/tb/files.f | sed -e 's|^tb/|$(GRADE_SRC)/tb/|') > $(GRADE_SRC)/tb/files.f.new
	mv $(GRADE_SRC)/tb/files.f.new $(GRADE_SRC)/tb/files.f
	printf '%s\n' '+incdir+$(GRADE_SRC)/tb' '-f $(GRADE_SRC)/rtl/files.f' $(MACRO_MODELS) \
	  $$(grep '^tb/' $(GRADE_SRC)/tb/xcheck.f | sed -e 's|^tb/|$(GRADE_SRC)/tb/|') > $(GRADE_SRC)/tb/xcheck.f.new
	mv $(GRADE_SRC)/tb/xcheck.f.new $(GRADE_SRC)/tb/xcheck.f

# synthesis of the patched RTL at 1.000 ns, with the base's script
GRADE_SYNTH_DIR = $(GRADE_DIR)/synth
GRADE_SYNTH_NETLIST = $(GRADE_SYNTH_DIR)/$(TOP).v
GRADE_SYNTH_ARGUMENTS = $(subst -sdc $(SYNTH_SDC),-sdc $(GRADE_SDC),$(subst -files $(RTL_LIST),-files $(GRADE_SRC)/rtl/files.f,$(subst -out $(SYNTH_DIR),-out $(GRADE_SYNTH_DIR),$(SYNTH_ARGUMENTS))))

$(GRADE_SYNTH_DIR)/inputs.sha256: $(GRADE_SRC)/rtl/files.f FORCE
	@mkdir -p $(@D)
	$(call stamp,$(GRADE_SRC)/rtl/*.sv $(GRADE_SRC)/rtl/files.f $(GRADE_SDC_FILES) $(SYNTH_SCRIPT) tools/tools.mk,'$(SYNTH_VERSION)' '$(SYNTH_RUN) $(GRADE_SYNTH_ARGUMENTS)')

$(GRADE_SYNTH_NETLIST): $(GRADE_SYNTH_DIR)/inputs.sha256
	$(SYNTH_RUN) $(GRADE_SYNTH_ARGUMENTS) > $(GRADE_SYNTH_DIR)/synth.log 2>&1 || { tail -n 40 $(GRADE_SYNTH_DIR)/synth.log; exit 1; }

.PHONY: 1ghz-src 1ghz-synth
1ghz-src: $(GRADE_SRC)/rtl/files.f
1ghz-synth: $(GRADE_SYNTH_NETLIST)
	@cat $(GRADE_SYNTH_DIR)/summary.txt

# Layout: the base's stages run again by make with the grade's netlist, constraints and settings.
# The floorplan and grid are built in a folder of their own, and the request pins then move to the
# south edge with the floorplan revision's pin script, so that the stages from the scan swap on
# start from the grade's pin plan.
GRADE_LAYOUT_VARIABLES = LAYOUT_NETLIST=$(GRADE_SYNTH_NETLIST) LAYOUT_SDC=$(GRADE_SDC) \
  LAYOUT_SDC_FILES="$(GRADE_SDC_FILES)" LAYOUT_TRIAL_SETTINGS=$(GRADE_SETTINGS) SKEW_SDC=1ghz/constraints/func.sdc \
  SKEW_PORT_WINDOW_PS=50 CLASS_SDC=1ghz/constraints/func.sdc
GRADE_FLOORPLAN_DIR = $(GRADE_DIR)/floorplan
GRADE_PINS_INPUTS = eco/pins.tcl flow/common.tcl flow/settings.tcl $(GRADE_SETTINGS) $(GRADE_FLOORPLAN_DIR)/2_1_pdn.odb

# The grade's rules stay out of the make runs below, which build its stages under the base's rules.
ifeq ($(filter $(GRADE_DIR)%,$(LAYOUT_DIR)),)
$(GRADE_DIR)/2_1_pdn.sha256: $(GRADE_SYNTH_NETLIST) FORCE
	$(MAKE) --no-print-directory $(GRADE_LAYOUT_VARIABLES) LAYOUT_DIR=$(GRADE_FLOORPLAN_DIR) pdn
	$(call stamp,$(GRADE_PINS_INPUTS),'$(PNR_VERSION)' '$(PNR_RUN)')

$(GRADE_DIR)/2_1_pdn.odb: $(GRADE_DIR)/2_1_pdn.sha256
	PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DIR=$(GRADE_DIR) LAYOUT_TRIAL_SETTINGS=$(GRADE_SETTINGS) \
	  ECO_START=$(GRADE_FLOORPLAN_DIR)/2_1_pdn.odb ECO_STAGE=2_1_pdn \
	  $(PNR_RUN) eco/pins.tcl > $(GRADE_DIR)/2_1_pins.log 2>&1 || { tail -40 $(GRADE_DIR)/2_1_pins.log; exit 1; }
	@grep -h '^request pins' $(GRADE_DIR)/2_1_pins.log
endif

# Any base target from the scan swap on, for the grade: make 1ghz-place, 1ghz-cts, 1ghz-route,
# 1ghz-layout-picture, 1ghz-clock-skew, 1ghz-slvt-share and so on.
GRADE_MAKE = $(MAKE) --no-print-directory $(GRADE_LAYOUT_VARIABLES) LAYOUT_DIR=$(GRADE_DIR) -o $(GRADE_DIR)/2_1_pdn.odb
1ghz-%: $(GRADE_DIR)/2_1_pdn.odb FORCE
	$(GRADE_MAKE) $*

.PHONY: 1ghz
1ghz: $(GRADE_DIR)/2_1_pdn.odb $(GRADE_SRC)/rtl/files.f
	$(GRADE_MAKE) gds

# The grade's own checks on its final layout
GRADE_KEEP = $(foreach file,6_final.odb 6_final.def 6_final.v 6_final.gds,-o $(GRADE_DIR)/$(file))
.PHONY: 1ghz-equiv 1ghz-scan-shift 1ghz-four-state 1ghz-chain-load 1ghz-check-floorplan 1ghz-skew

1ghz-skew:
	$(GRADE_MAKE) $(GRADE_KEEP) clock-skew

1ghz-check-floorplan: $(GRADE_DIR)/6_final.def $(GRADE_DIR)/scan_chains.txt
	$(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl --lef-dir $(PLATFORM_DIR)/lef \
	  --floorplan $(GRADE_DIR)/2_2_scan_swap.def --placed $(GRADE_DIR)/6_final.def \
	  --chains $(GRADE_DIR)/scan_chains.txt $(ECO_PIN_SIDES)

# Equivalence of the final netlist with the RTL with both patches
1ghz-equiv: $(GRADE_DIR)/6_final.v $(GRADE_SYNTH_NETLIST)
	$(EQUIV_RUN) --top $(TOP) --files $(GRADE_SRC)/rtl/files.f --libs "$(SS_LIBS_ALL_VT)" --macro-libs "$(SRAM_LIBS)" \
	  --netlist $(GRADE_DIR)/6_final.v --hints $(GRADE_SYNTH_DIR)/hints --out $(BUILD)/1ghz_equiv \
	  --clocks "core_clk fabric_clk" --constants "scan_en=0" --remove-ports scan_out

1ghz-scan-shift: $(GRADE_DIR)/6_final.v $(GRADE_DIR)/scan_chains.txt
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(GRADE_DIR)/6_final.v SCAN_CHAINS=$(GRADE_DIR)/scan_chains.txt \
	  SCAN_DIR=$(BUILD)/1ghz_scan_shift

# Four-state check and the chain table's load on the patched RTL, at the grade's clock ratio
GRADE_PERIOD_NS = 1.000
1ghz-four-state: $(GRADE_SRC)/rtl/files.f
	SIM=$(SIM) PERIOD_NS=$(GRADE_PERIOD_NS) XCHECK_FILES=$(GRADE_SRC)/tb/xcheck.f OUT=$(BUILD)/tb/fourstate_1ghz \
	  tools/sim_fourstate.sh

# The load probe's rules name the bench's file list by its place under tb/, and the bench finds its
# vectors under tests/, so they run in a folder that holds the patched copy's list, by absolute
# paths, its probe and its vectors.
GRADE_CHAIN_LOAD_DIR = $(GRADE_DIR)/chain_load
1ghz-chain-load: $(GRADE_SRC)/rtl/files.f
	rm -rf $(GRADE_CHAIN_LOAD_DIR)
	mkdir -p $(GRADE_CHAIN_LOAD_DIR)/tb
	sed -n -e 's|^build/|$(CURDIR)/build/|p' $(GRADE_SRC)/rtl/files.f > $(GRADE_CHAIN_LOAD_DIR)/tb/files.f
	sed -n -e 's#^\(+incdir+\)\{0,1\}\(macros\|build\)/#\1$(CURDIR)/\2/#p' $(GRADE_SRC)/tb/files.f >> $(GRADE_CHAIN_LOAD_DIR)/tb/files.f
	cp $(GRADE_SRC)/tb/chain_load_probe.sv $(GRADE_SRC)/tb/chain_load_bind.sv $(GRADE_SRC)/tb/cases.list \
	  $(GRADE_CHAIN_LOAD_DIR)/tb/
	mkdir -p $(GRADE_CHAIN_LOAD_DIR)/tests
	cp -r $(GRADE_SRC)/tests/cases $(GRADE_CHAIN_LOAD_DIR)/tests/
	$(MAKE) --no-print-directory -C $(GRADE_CHAIN_LOAD_DIR) -f $(CURDIR)/$(GRADE_SRC)/tb/chain_load.mk chain-load \
	  SIM_RUN="$(SIM_RUN)" BUILD=. PERIOD_NS=$(GRADE_PERIOD_NS)

.PHONY: 1ghz-spare-list
1ghz-spare-list: $(GRADE_DIR)/spares.csv
	@cat $(<D)/spares.txt

# Setup by path class, on the final layout by default (CLASS_STAGE=3_place for the placement)
.PHONY: 1ghz-path-classes
1ghz-path-classes:
	$(GRADE_MAKE) $(GRADE_KEEP) path-classes
include 1ghz/checks.mk
