# Quartzsite-TPF: RTL to netlist and layout

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk

TOP := quartzsite_tpf
BUILD := build
RTL_LIST := rtl/files.f
RTL_FILES := $(shell sed -e 's|//.*||' -e 's|#.*||' $(RTL_LIST))
MACRO_MODELS := $(wildcard macros/*.sv)

# kit views
FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
KIT_LEF_DIR := $(PLATFORM_DIR)/lef
kit_libs = $(foreach vt,$(1),$(addprefix $(KIT_LIB_DIR)/asap7sc7p5t_,\
  AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
  SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib))
SRAM_MASTERS := fakeram_256x64 fakeram_256x128 fakeregfile_128x64
SRAM_LIBS := $(addprefix $(KIT_LIB_DIR)/,$(addsuffix .lib,$(SRAM_MASTERS)))
SRAM_LEFS := $(addprefix $(KIT_LEF_DIR)/,$(addsuffix .lef,$(SRAM_MASTERS)))
SS_LIBS := $(call kit_libs,RVT LVT)
SS_LIBS_ALL_VT := $(call kit_libs,RVT LVT SLVT)
KIT_LEFS := $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef $(KIT_LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
  $(KIT_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef

.PHONY: all lint synth equiv clean FORCE
all: synth

# A stage's stamp holds the hash of its inputs and settings, and is rewritten only when that
# changes, so a stage reruns on new content and not on a newer date.
define stamp
	@{ sha256sum $(1); printf '%s\n' $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(BUILD)/%/:
	@mkdir -p $@

# lint
lint:
	status=0; \
	$(LINT_RUN) --top-module $(TOP) $(RTL_FILES) $(MACRO_MODELS) || status=1; \
	$(SYNTH_LINT) --top $(TOP) $(addprefix --ours ,$(MACRO_MODELS)) $(RTL_FILES) || status=1; \
	exit $$status

# synthesis: RVT and LVT at SS, the SRAMs from their Liberty views, the flow constraints
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_SDC := constraints/flow.sdc
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFASRHQN* SDF* ICG*_ASAP7_75t_L
SYNTH_ARGUMENTS = -top $(TOP) -files $(RTL_LIST) -sdc $(SYNTH_SDC) -out $(SYNTH_DIR) -resets "core_rst_n fabric_rst_n" \
  -libs "$(SS_LIBS)" -macro_libs "$(SRAM_LIBS)" -lefs "$(KIT_LEFS) $(SRAM_LEFS)" -dont_use "$(SYNTH_DONT_USE)"

SYNTH_INPUTS = $(RTL_LIST) $(RTL_FILES) $(wildcard constraints/*.sdc) $(SYNTH_SCRIPT) tools/tools.mk
SYNTH_SETTINGS = '$(SYNTH_VERSION)' '$(SYNTH_RUN) $(SYNTH_ARGUMENTS)'

$(SYNTH_DIR)/inputs.sha256: FORCE | $(SYNTH_DIR)/
	$(call stamp,$(SYNTH_INPUTS),$(SYNTH_SETTINGS))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	$(SYNTH_RUN) $(SYNTH_ARGUMENTS) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 40 $(SYNTH_DIR)/synth.log; exit 1; }

synth: $(SYNTH_NETLIST)
	@cat $(SYNTH_DIR)/summary.txt

# equivalence of a netlist (the synthesized one by default) with the RTL
NETLIST ?= $(SYNTH_NETLIST)
EQUIV_DIR = $(BUILD)/equiv/$(basename $(notdir $(NETLIST)))

equiv: $(SYNTH_NETLIST) $(NETLIST)
	$(EQUIV_RUN) --top $(TOP) --files $(RTL_LIST) --libs "$(SS_LIBS_ALL_VT)" --macro-libs "$(SRAM_LIBS)" \
	  --netlist $(NETLIST) --hints $(SYNTH_DIR)/hints --out $(EQUIV_DIR) \
	  --clocks "core_clk fabric_clk" --constants "scan_en=0" --remove-ports scan_out

clean:
	rm -rf $(SYNTH_DIR) $(BUILD)/equiv

# layout stages
include flow/layout.mk
include flow/backend.mk
include flow/test.mk
include tb/chain_load.mk
include tb/stream_table.mk
include flow/views.mk
include flow/spares.mk
include eco/eco.mk
include eco2/eco2.mk
include eco3/eco3.mk
include 1ghz/1ghz.mk
include compact/compact.mk
include flow/ir.mk
include flow/release.mk
include tools/sim.mk

# landing checks, as CI runs them
.PHONY: ci
ci:
	python3 scripts/ci_steps.py

# Sign-off from a clean checkout: every level to GDS (the revisions, the grade and the compact
# derivative by their own goals), then for each the hand-off views, the sign-off command and the
# project's own checks on the final layout. Each part runs even when one before it failed, and the
# summary lists them all. Only SIGNOFF PASS of every level with every own check passing exits 0;
# SIGNOFF OPEN (all failures pending), PARTIAL, FAIL or a missing verdict exit 1, because none of
# them is signed off.
ECO_GOAL ?= eco
ECO2_GOAL ?= eco2
ECO3_GOAL ?= eco3
GRADE_GOAL ?= 1ghz
COMPACT_GOAL ?= compact
ECO_COUNT_GOAL ?= eco-count
ECO_FLOORPLAN_GOAL ?= eco-check-floorplan
.PHONY: signoff
signoff: gds $(ECO_GOAL) $(ECO2_GOAL) $(ECO3_GOAL) $(GRADE_GOAL) $(COMPACT_GOAL)
	SIM=$(SIM) BUILD=$(BUILD) LAYOUT_DIR=$(LAYOUT_DIR) ECO_DIR=$(ECO_DIR) GRADE_DIR=$(GRADE_DIR) COMPACT_DIR=$(COMPACT_DIR) ECO_COUNT_GOAL=$(ECO_COUNT_GOAL) \
	  ECO_FLOORPLAN_GOAL=$(ECO_FLOORPLAN_GOAL) CHECK_MAKE_OPTIONS="THREADS=$(THREADS)" scripts/signoff_all.sh
