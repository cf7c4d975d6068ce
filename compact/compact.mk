# Compact derivative quartzsite_tpf_compact: the metal-only revision's function (the RTL with both
# patches) at core_clk 1.176 ns, laid out afresh in a die of at most 30,000 um2 with the floorplan
# revision's pin plan and budgets. The derivative runs the base's stage scripts with its own
# netlist, constraints, settings and floorplan script in build/compact. Included by the Makefile
# after 1ghz/1ghz.mk.

COMPACT_DIR ?= $(BUILD)/compact
COMPACT_SRC = $(COMPACT_DIR)/src
COMPACT_SDC = compact/constraints/flow.sdc
COMPACT_SDC_FILES = $(wildcard constraints/*.sdc compact/constraints/*.sdc)
COMPACT_SETTINGS = compact/settings.tcl

# the patched copy, with its vectors made again by the patched model
COMPACT_SRC_INPUTS = $(ECO2_PATCH) $(ECO3_PATCH) $(RTL_LIST) $(RTL_FILES) $(wildcard model/*.py) $(wildcard tests/*.py) \
  $(wildcard tests/cases/*.stim tests/cases/drops/*.stim) $(wildcard tb/*.sv tb/*.svh tb/*.f tb/*.mk tb/cases.list)
$(COMPACT_DIR)/src.sha256: FORCE
	@mkdir -p $(@D)
	$(call stamp,$(COMPACT_SRC_INPUTS),'$(ECO2_COPIED)')

$(COMPACT_SRC)/rtl/files.f: $(COMPACT_DIR)/src.sha256
	rm -rf $(COMPACT_SRC)
	mkdir -p $(COMPACT_SRC)
	cp -r $(ECO2_COPIED) $(COMPACT_SRC)/
	patch -p1 --no-backup-if-mismatch -d $(COMPACT_SRC) < $(ECO2_PATCH)
	patch -p1 --no-backup-if-mismatch -d $(COMPACT_SRC) < $(ECO3_PATCH)
	$(PYTHON) $(COMPACT_SRC)/model/gen_cases.py --output $(COMPACT_SRC)/tests/cases
	sed -i -e 's|^rtl/|$(COMPACT_SRC)/rtl/|' $(COMPACT_SRC)/rtl/files.f
	printf '%s\n' '+incdir+$(COMPACT_SRC)/tb' '-f $(COMPACT_SRC)/rtl/files.f' $(MACRO_MODELS) \
	  $$(grep '^tb/' $(COMPACT_SRC)/tb/files.f | sed -e 's|^tb/|$(COMPACT_SRC)/tb/|') > $(COMPACT_SRC)/tb/files.f.new
	mv $(COMPACT_SRC)/tb/files.f.new $(COMPACT_SRC)/tb/files.f
	printf '%s\n' '+incdir+$(COMPACT_SRC)/tb' '-f $(COMPACT_SRC)/rtl/files.f' $(MACRO_MODELS) \
	  $$(grep '^tb/' $(COMPACT_SRC)/tb/xcheck.f | sed -e 's|^tb/|$(COMPACT_SRC)/tb/|') > $(COMPACT_SRC)/tb/xcheck.f.new
	mv $(COMPACT_SRC)/tb/xcheck.f.new $(COMPACT_SRC)/tb/xcheck.f

# synthesis of the patched RTL at 1.176 ns, with the base's script and the derivative's budgets
COMPACT_SYNTH_DIR = $(COMPACT_DIR)/synth
COMPACT_SYNTH_NETLIST = $(COMPACT_SYNTH_DIR)/$(TOP).v
COMPACT_SYNTH_ARGUMENTS = $(subst -sdc $(SYNTH_SDC),-sdc $(COMPACT_SDC),$(subst -files $(RTL_LIST),-files $(COMPACT_SRC)/rtl/files.f,$(subst -out $(SYNTH_DIR),-out $(COMPACT_SYNTH_DIR),$(SYNTH_ARGUMENTS))))

$(COMPACT_SYNTH_DIR)/inputs.sha256: $(COMPACT_SRC)/rtl/files.f FORCE
	@mkdir -p $(@D)
	$(call stamp,$(COMPACT_SRC)/rtl/*.sv $(COMPACT_SRC)/rtl/files.f $(COMPACT_SDC_FILES) $(SYNTH_SCRIPT) tools/tools.mk,'$(SYNTH_VERSION)' '$(SYNTH_RUN) $(COMPACT_SYNTH_ARGUMENTS)')

$(COMPACT_SYNTH_NETLIST): $(COMPACT_SYNTH_DIR)/inputs.sha256
	$(SYNTH_RUN) $(COMPACT_SYNTH_ARGUMENTS) > $(COMPACT_SYNTH_DIR)/synth.log 2>&1 || { tail -n 40 $(COMPACT_SYNTH_DIR)/synth.log; exit 1; }

.PHONY: compact-src compact-synth
compact-src: $(COMPACT_SRC)/rtl/files.f
compact-synth: $(COMPACT_SYNTH_NETLIST)
	@cat $(COMPACT_SYNTH_DIR)/summary.txt

# Layout: the base's stages run again by make with the derivative's netlist, constraints, settings
# and floorplan script. The sign-off modes are the floorplan revision's, which name no coordinate.
COMPACT_LAYOUT_VARIABLES = LAYOUT_NETLIST=$(COMPACT_SYNTH_NETLIST) LAYOUT_SDC=$(COMPACT_SDC) \
  LAYOUT_SDC_FILES="$(COMPACT_SDC_FILES)" LAYOUT_TRIAL_SETTINGS=$(COMPACT_SETTINGS) \
  LAYOUT_FLOORPLAN=compact/floorplan.tcl SKEW_SDC=eco/constraints/func.sdc SKEW_PORT_WINDOW_PS=58.8 \
  CLASS_SDC=eco/constraints/func.sdc
COMPACT_MAKE = $(MAKE) --no-print-directory $(COMPACT_LAYOUT_VARIABLES) LAYOUT_DIR=$(COMPACT_DIR)

# Any base target for the derivative: make compact-place, compact-global-route,
# compact-layout-picture, compact-clock-skew, compact-slvt-share and so on.
compact-%: $(COMPACT_SYNTH_NETLIST) FORCE
	$(COMPACT_MAKE) $*

.PHONY: compact
compact: $(COMPACT_SYNTH_NETLIST) $(COMPACT_SRC)/rtl/files.f
	$(COMPACT_MAKE) gds

# Floorplan study: each arrangement of compact/study/ through global route in a folder of its own
COMPACT_STUDY_DIR = $(BUILD)/compact_study
compact-study-%: $(COMPACT_SYNTH_NETLIST) FORCE
	$(MAKE) --no-print-directory $(COMPACT_LAYOUT_VARIABLES) LAYOUT_TRIAL_SETTINGS=compact/study/$*.tcl \
	  LAYOUT_DIR=$(COMPACT_STUDY_DIR)/$* global-route

include compact/checks.mk

# The derivative's own checks on its final layout
COMPACT_KEEP = $(foreach file,6_final.odb 6_final.def 6_final.v 6_final.gds,-o $(COMPACT_DIR)/$(file))
.PHONY: compact-equiv compact-scan-shift compact-four-state compact-chain-load compact-skew compact-spare-list \
  compact-path-classes

compact-skew:
	$(COMPACT_MAKE) $(COMPACT_KEEP) clock-skew

# Equivalence of the final netlist with the RTL with both patches
compact-equiv: $(COMPACT_DIR)/6_final.v $(COMPACT_SYNTH_NETLIST)
	$(EQUIV_RUN) --top $(TOP) --files $(COMPACT_SRC)/rtl/files.f --libs "$(SS_LIBS_ALL_VT)" --macro-libs "$(SRAM_LIBS)" \
	  --netlist $(COMPACT_DIR)/6_final.v --hints $(COMPACT_SYNTH_DIR)/hints --out $(BUILD)/compact_equiv \
	  --clocks "core_clk fabric_clk" --constants "scan_en=0" --remove-ports scan_out

compact-scan-shift: $(COMPACT_DIR)/6_final.v $(COMPACT_DIR)/scan_chains.txt
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(COMPACT_DIR)/6_final.v SCAN_CHAINS=$(COMPACT_DIR)/scan_chains.txt \
	  SCAN_DIR=$(BUILD)/compact_scan_shift

# Four-state check and the chain table's load on the patched RTL at 1.176 ns
COMPACT_PERIOD_NS = 1.176
compact-four-state: $(COMPACT_SRC)/rtl/files.f
	SIM=$(SIM) PERIOD_NS=$(COMPACT_PERIOD_NS) XCHECK_FILES=$(COMPACT_SRC)/tb/xcheck.f OUT=$(BUILD)/tb/fourstate_compact \
	  tools/sim_fourstate.sh

# As for the grade: the load probe's rules name the bench's file list by its place under tb/, so
# they run in a folder that holds the patched copy's list, by absolute paths, its probe and vectors.
COMPACT_CHAIN_LOAD_DIR = $(COMPACT_DIR)/chain_load
compact-chain-load: $(COMPACT_SRC)/rtl/files.f
	rm -rf $(COMPACT_CHAIN_LOAD_DIR)
	mkdir -p $(COMPACT_CHAIN_LOAD_DIR)/tb
	sed -n -e 's|^build/|$(CURDIR)/build/|p' $(COMPACT_SRC)/rtl/files.f > $(COMPACT_CHAIN_LOAD_DIR)/tb/files.f
	sed -n -e 's#^\(+incdir+\)\{0,1\}\(macros\|build\)/#\1$(CURDIR)/\2/#p' $(COMPACT_SRC)/tb/files.f >> $(COMPACT_CHAIN_LOAD_DIR)/tb/files.f
	cp $(COMPACT_SRC)/tb/chain_load_probe.sv $(COMPACT_SRC)/tb/chain_load_bind.sv $(COMPACT_SRC)/tb/cases.list \
	  $(COMPACT_CHAIN_LOAD_DIR)/tb/
	mkdir -p $(COMPACT_CHAIN_LOAD_DIR)/tests
	cp -r $(COMPACT_SRC)/tests/cases $(COMPACT_CHAIN_LOAD_DIR)/tests/
	$(MAKE) --no-print-directory -C $(COMPACT_CHAIN_LOAD_DIR) -f $(CURDIR)/$(COMPACT_SRC)/tb/chain_load.mk chain-load \
	  SIM_RUN="$(SIM_RUN)" BUILD=. PERIOD_NS=$(COMPACT_PERIOD_NS)

compact-spare-list: $(COMPACT_DIR)/spares.csv
	@cat $(<D)/spares.txt

# Setup by path class, on the final layout by default (CLASS_STAGE=3_place for the placement)
compact-path-classes:
	$(COMPACT_MAKE) $(COMPACT_KEEP) path-classes
