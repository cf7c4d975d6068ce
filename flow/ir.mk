# Static IR drop over phases of the chip's bump arrays, on one level's final layout
#
#   make ir-phases IR_LEVEL=quartzsite_tpf_compact IR_CORNER=sw
#   make ir-phases IR_LEVEL=quartzsite_tpf IR_PHASES=runs/ir_phase_fine_base.txt IR_TAG=_fine
#   make ir-phases IR_LEVEL=quartzsite_tpf IR_IDEAL=M8,M6,M5 IR_TAG=_layers
#
# Each phase is one run of the sign-off command's ir check with its own --out, several at once.

IR_LEVEL ?= quartzsite_tpf
IR_DEF_quartzsite_tpf = $(LAYOUT_DIR)/6_final.def
IR_DEF_quartzsite_tpf_eco = $(ECO_DIR)/6_final.def
IR_DEF_quartzsite_tpf_eco2 = $(ECO2_DIR)/6_final.def
IR_DEF_quartzsite_tpf_eco3 = $(ECO3_DIR)/6_final.def
IR_DEF_quartzsite_tpf_1ghz = $(GRADE_DIR)/6_final.def
IR_DEF_quartzsite_tpf_compact = $(COMPACT_DIR)/6_final.def
IR_DEF ?= $(IR_DEF_$(IR_LEVEL))
IR_CORNER ?= nw
IR_STEP ?= 12.5
IR_PHASES ?=
IR_IDEAL ?=
IR_WATCH ?= u_frontend.u_table_high.u_macro u_frontend.u_table_low.u_macro
IR_TAG ?=
IR_JOBS ?= 6
IR_THREADS ?= 2

.PHONY: ir-phases
ir-phases: $(IR_DEF) scripts/ir_phases.py scripts/ir_sources.py
	$(PYTHON) scripts/ir_phases.py signoff/$(IR_LEVEL).toml $(IR_DEF) --out $(BUILD)/ir_phases/$(IR_LEVEL)$(IR_TAG) \
	  --corner $(IR_CORNER) --step $(IR_STEP) --jobs $(IR_JOBS) --threads $(IR_THREADS) \
	  $(if $(IR_PHASES),--phases $(IR_PHASES)) $(if $(IR_IDEAL),--ideal $(IR_IDEAL)) \
	  $(foreach name,$(IR_WATCH),--watch $(name))

# Grid study: the base's layout with one candidate grid of flow/grid_study/, through detailed
# routing in a folder of its own, since the IR check extracts the routed wires:
#   make grid-study-NAME
#   make ir-phases IR_DEF=build/grid_study/NAME/5_route.def IR_PHASES=FILE IR_TAG=_NAME
GRID_STUDY_DIR = $(BUILD)/grid_study
grid-study-%: FORCE
	$(MAKE) --no-print-directory LAYOUT_TRIAL_SETTINGS=flow/grid_study/$*.tcl LAYOUT_DIR=$(GRID_STUDY_DIR)/$* route

# Feed points of each level's sign-off, written into signoff/ and committed: each rail at the worst
# phase measured for the level (runs/ir_phase_3.rst). The three revisions take the base's file,
# since their grid and strap list are the base's.
#   make ir-sources IR_LEVEL=quartzsite_tpf_1ghz
IR_SOURCES_quartzsite_tpf = signoff/power_sources.toml
IR_SOURCES_quartzsite_tpf_1ghz = signoff/1ghz_power_sources.toml
IR_SOURCES_quartzsite_tpf_compact = signoff/compact_power_sources.toml
IR_WORST_quartzsite_tpf = --vdd-shift 38.291 42.664 --vss-shift 16.291 17.664
IR_WORST_quartzsite_tpf_1ghz = --vdd-shift 38.291 42.664 --vss-shift 16.291 17.664
IR_WORST_quartzsite_tpf_compact = --vdd-shift 46.796 37.399 --vss-shift 24.796 12.399

.PHONY: ir-sources
ir-sources: $(IR_DEF) scripts/ir_sources.py
	$(PYTHON) scripts/ir_sources.py $(IR_DEF) $(IR_WORST_$(IR_LEVEL)) --output $(IR_SOURCES_$(IR_LEVEL))
