# Metal-only revision quartzsite_tpf_eco3: CTRL.TRIGGER_REPEAT switches the functional revision's
# trigger-line rule off. The RTL, model and test change is a patch applied after the functional
# revision's to a copy; the layout change rewires spare cells on the functional revision's routed
# database. Included by the Makefile after eco2/eco2.mk.

ECO3_DIR ?= $(BUILD)/eco3
ECO3_SRC = $(ECO3_DIR)/src
ECO3_PATCH = eco3/trigger_repeat.patch

# the patched copy, with its vectors made again by the patched model
ECO3_SRC_INPUTS = $(ECO2_PATCH) $(ECO3_PATCH) $(RTL_LIST) $(RTL_FILES) $(wildcard model/*.py) $(wildcard tests/*.py) \
  $(wildcard tests/cases/*.stim tests/cases/drops/*.stim) $(wildcard tb/*.sv tb/*.svh tb/*.f tb/*.mk tb/cases.list)
$(ECO3_DIR)/src.sha256: FORCE
	@mkdir -p $(@D)
	$(call stamp,$(ECO3_SRC_INPUTS),'$(ECO2_COPIED)')

$(ECO3_SRC)/rtl/files.f: $(ECO3_DIR)/src.sha256
	rm -rf $(ECO3_SRC)
	mkdir -p $(ECO3_SRC)
	cp -r $(ECO2_COPIED) $(ECO3_SRC)/
	patch -p1 --no-backup-if-mismatch -d $(ECO3_SRC) < $(ECO2_PATCH)
	patch -p1 --no-backup-if-mismatch -d $(ECO3_SRC) < $(ECO3_PATCH)
	$(PYTHON) $(ECO3_SRC)/model/gen_cases.py --output $(ECO3_SRC)/tests/cases
	sed -i -e 's|^rtl/|$(ECO3_SRC)/rtl/|' $(ECO3_SRC)/rtl/files.f
	printf '%s\n' '+incdir+$(ECO3_SRC)/tb' '-f $(ECO3_SRC)/rtl/files.f' $(MACRO_MODELS) \
	  $$(grep '^tb/' $(ECO3_SRC)/tb/files.f | sed -e 's|^tb/|$(ECO3_SRC)/tb/|') > $(ECO3_SRC)/tb/files.f.new
	mv $(ECO3_SRC)/tb/files.f.new $(ECO3_SRC)/tb/files.f
	printf '%s\n' '+incdir+$(ECO3_SRC)/tb' '-f $(ECO3_SRC)/rtl/files.f' $(MACRO_MODELS) \
	  $$(grep '^tb/' $(ECO3_SRC)/tb/xcheck.f | sed -e 's|^tb/|$(ECO3_SRC)/tb/|') > $(ECO3_SRC)/tb/xcheck.f.new
	mv $(ECO3_SRC)/tb/xcheck.f.new $(ECO3_SRC)/tb/xcheck.f
	@git diff --no-index --stat tests/cases $(ECO3_SRC)/tests/cases || true

.PHONY: eco3-src eco3-synth
eco3-src: $(ECO3_SRC)/rtl/files.f

# synthesis of the patched RTL, with the base's script and settings, as the reference of the
# equivalence checks
ECO3_SYNTH_DIR = $(ECO3_DIR)/synth
ECO3_SYNTH_NETLIST = $(ECO3_SYNTH_DIR)/$(TOP).v
ECO3_SYNTH_ARGUMENTS = $(subst -files $(RTL_LIST),-files $(ECO3_SRC)/rtl/files.f,$(subst -out $(SYNTH_DIR),-out $(ECO3_SYNTH_DIR),$(SYNTH_ARGUMENTS)))

$(ECO3_SYNTH_DIR)/inputs.sha256: $(ECO3_SRC)/rtl/files.f FORCE
	@mkdir -p $(@D)
	$(call stamp,$(ECO3_SRC)/rtl/*.sv $(ECO3_SRC)/rtl/files.f $(wildcard constraints/*.sdc) $(SYNTH_SCRIPT) tools/tools.mk,'$(SYNTH_VERSION)' '$(SYNTH_RUN) $(ECO3_SYNTH_ARGUMENTS)')

$(ECO3_SYNTH_NETLIST): $(ECO3_SYNTH_DIR)/inputs.sha256
	$(SYNTH_RUN) $(ECO3_SYNTH_ARGUMENTS) > $(ECO3_SYNTH_DIR)/synth.log 2>&1 || { tail -n 40 $(ECO3_SYNTH_DIR)/synth.log; exit 1; }

eco3-synth: $(ECO3_SYNTH_NETLIST)
	@cat $(ECO3_SYNTH_DIR)/summary.txt

# The change: pin moves planned on the functional revision's final layout
ECO3_START = $(ECO2_DIR)/6_final.odb
ECO3_PLAN_DIR = $(ECO3_DIR)/plan
ECO3_EDITS = $(ECO3_PLAN_DIR)/edits.tcl
ECO3_PLAN_INPUTS = eco3/plan_change.py $(ECO2_DIR)/6_final.def $(ECO2_DIR)/scan_chains.txt

# Groups spare_05_3 to spare_05_5 have their inverter, buffer and tie cell at x 145.0 to 146.1 um,
# where on the functional revision's layout the router left an M2 short or end-of-line fault
# between the group's tie net and a used output, in two of them after four routes. The change and
# its repair take their cells elsewhere.
ECO3_AVOID_GROUPS = spare_05_3 spare_05_4 spare_05_5

$(ECO3_PLAN_DIR)/inputs.sha256: $(ECO3_PLAN_INPUTS) FORCE
	@mkdir -p $(@D)
	$(call stamp,$(ECO3_PLAN_INPUTS),'$(ECO3_AVOID_GROUPS)')

$(ECO3_EDITS): $(ECO3_PLAN_DIR)/inputs.sha256
	$(PYTHON) eco3/plan_change.py --def $(ECO2_DIR)/6_final.def --chains $(ECO2_DIR)/scan_chains.txt \
	  --tcl $@.new --chains-out $(ECO3_PLAN_DIR)/scan_chains.txt --nets-out $(ECO3_PLAN_DIR)/nets.txt \
	  --report $(ECO3_PLAN_DIR)/report.txt $(addprefix --avoid ,$(ECO3_AVOID_GROUPS))
	mv $@.new $@

# round 1 on the functional revision's routed database
ECO3_ENV = PLATFORM_DIR=$(PLATFORM_DIR) ECO_DIR=$(ECO3_DIR) ECO_SDC=$(ECO_SDC)
ECO3_SETTINGS = '$(PNR_VERSION)' '$(ECO3_ENV) $(PNR_RUN)'
ECO3_ROUND_INPUTS = eco3/round.tcl $(ECO_COMMON) $(ECO_SDC_FILES) $(ECO3_EDITS) $(ECO3_START)
$(ECO3_DIR)/round_1.sha256: $(ECO3_ROUND_INPUTS) FORCE
	$(call stamp,$(ECO3_ROUND_INPUTS),$(ECO3_SETTINGS))

$(ECO3_DIR)/round_1.odb: $(ECO3_DIR)/round_1.sha256
	@mkdir -p $(ECO3_DIR)/reports
	$(ECO3_ENV) ECO3_ROUND=1 ECO3_EDITS=$(ECO3_EDITS) ECO3_NETS=$(ECO3_PLAN_DIR)/nets.txt ECO_INPUT=$(ECO3_START) \
	  $(PNR_RUN) eco3/round.tcl > $(ECO3_DIR)/round_1.log 2>&1 || { tail -40 $(ECO3_DIR)/round_1.log; exit 1; }
	@cat $(ECO3_DIR)/reports/round_1_summary.txt

# round 2: spare buffers on the long nets of round 1, on its routed database
ECO3_REPAIR_DIR = $(ECO3_DIR)/repair
ECO3_REPAIR_EDITS = $(ECO3_REPAIR_DIR)/edits.tcl
ECO3_REPAIR_INPUTS = eco3/plan_repair.py eco3/plan_change.py eco3/compare_wiring.py $(ECO3_DIR)/round_1.odb

$(ECO3_REPAIR_DIR)/inputs.sha256: $(ECO3_REPAIR_INPUTS) FORCE
	@mkdir -p $(@D)
	$(call stamp,$(ECO3_REPAIR_INPUTS) $(ECO3_DIR)/round_1.def,'$(ECO3_AVOID_GROUPS)')

$(ECO3_REPAIR_EDITS): $(ECO3_REPAIR_DIR)/inputs.sha256
	$(PYTHON) eco3/plan_repair.py --def $(ECO3_DIR)/round_1.def --nets $(ECO3_PLAN_DIR)/nets.txt \
	  --tcl $@.new --nets-out $(ECO3_REPAIR_DIR)/nets.txt --report $(ECO3_REPAIR_DIR)/report.txt \
	  $(addprefix --avoid ,$(ECO3_AVOID_GROUPS))
	mv $@.new $@

ECO3_ROUND_2_INPUTS = eco3/round.tcl $(ECO_COMMON) $(ECO_SDC_FILES) $(ECO3_REPAIR_EDITS) $(ECO3_DIR)/round_1.odb
$(ECO3_DIR)/round_2.sha256: $(ECO3_ROUND_2_INPUTS) FORCE
	$(call stamp,$(ECO3_ROUND_2_INPUTS),$(ECO3_SETTINGS))

$(ECO3_DIR)/round_2.odb: $(ECO3_DIR)/round_2.sha256
	$(ECO3_ENV) ECO3_ROUND=2 ECO3_EDITS=$(ECO3_REPAIR_EDITS) ECO3_NETS=$(ECO3_REPAIR_DIR)/nets.txt \
	  ECO_INPUT=$(ECO3_DIR)/round_1.odb $(PNR_RUN) eco3/round.tcl > $(ECO3_DIR)/round_2.log 2>&1 \
	  || { tail -40 $(ECO3_DIR)/round_2.log; exit 1; }
	@cat $(ECO3_DIR)/reports/round_2_summary.txt

# final database, with the base's finishing script
ECO3_FINISH_INPUTS = flow/finish.tcl flow/settings.tcl $(ECO3_DIR)/round_2.odb
$(ECO3_DIR)/6_final.sha256: $(ECO3_FINISH_INPUTS) FORCE
	$(call stamp,$(ECO3_FINISH_INPUTS),$(ECO3_SETTINGS))

$(ECO3_DIR)/6_final.odb: $(ECO3_DIR)/6_final.sha256
	cp $(ECO3_DIR)/round_2.odb $(ECO3_DIR)/5_route.odb
	grep '^router_violations' $(ECO3_DIR)/reports/round_2_summary.txt > $(ECO3_DIR)/reports/detailed_route_summary.txt
	PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DIR=$(ECO3_DIR) $(PNR_RUN) flow/finish.tcl > $(ECO3_DIR)/6_final.log 2>&1 \
	  || { tail -40 $(ECO3_DIR)/6_final.log; exit 1; }
	@cat $(ECO3_DIR)/reports/finish_summary.txt

$(ECO3_DIR)/6_final.def $(ECO3_DIR)/6_final.v: $(ECO3_DIR)/6_final.odb
	@test -s $@

$(ECO3_DIR)/6_final.gds: $(ECO3_DIR)/6_final.def flow/stream_gds.py
	$(KLAYOUT) -zz -r flow/stream_gds.py -rd def_file=$(ECO3_DIR)/6_final.def -rd gds_file=$@ \
	  -rd lyt_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(BACKEND_LEFS)" -rd cell_gds="$(CELL_GDS)" \
	  -rd allow_empty='$(GDS_ALLOW_EMPTY)' > $(ECO3_DIR)/6_final_gds.log 2>&1 \
	  || { tail -20 $(ECO3_DIR)/6_final_gds.log; rm -f $@; exit 1; }
	@grep '^stream_gds' $(ECO3_DIR)/6_final_gds.log

$(ECO3_DIR)/scan_chains.txt: $(ECO3_EDITS)
	@cmp -s $(ECO3_PLAN_DIR)/scan_chains.txt $@ || cp $(ECO3_PLAN_DIR)/scan_chains.txt $@

.PHONY: eco3 eco3-plan eco3-masks eco3-skew eco3-check-floorplan eco3-equiv eco3-equiv-eco2 eco3-scan-shift
eco3-plan: $(ECO3_EDITS)
	@cat $(ECO3_PLAN_DIR)/report.txt
# The patched copy and its synthesis are the sign-off run's RTL, bench and reference, which the layout
# itself does not need.
eco3: $(ECO3_DIR)/6_final.gds $(ECO3_DIR)/scan_chains.txt $(ECO3_SRC)/rtl/files.f $(ECO3_SYNTH_NETLIST)

eco3-skew: $(ECO3_DIR)/6_final.odb
	$(MAKE) --no-print-directory -o $(ECO3_DIR)/6_final.odb clock-skew LAYOUT_DIR=$(ECO3_DIR)

eco3-check-floorplan: $(ECO3_DIR)/6_final.def $(ECO3_DIR)/scan_chains.txt
	$(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl --lef-dir $(PLATFORM_DIR)/lef \
	  --floorplan $(ECO_BASE_DIR)/2_2_scan_swap.def --placed $(ECO3_DIR)/6_final.def \
	  --chains $(ECO3_DIR)/scan_chains.txt $(ECO_PIN_SIDES) --used-spares $$(sed -n 's/^spares used [0-9]*: //p' $(ECO3_PLAN_DIR)/report.txt)

# Equivalence of the revision's final netlist with its patched RTL, and the check that it differs
# from the functional revision's patched RTL, which must fail for the change to be in the layout
# The spare flop that holds the new register is named for the proof as synthesis names that
# register, which guides the pairing; the proof still shows its function.
eco3-equiv: $(ECO3_DIR)/6_final.v $(ECO3_SYNTH_NETLIST) $(ECO3_EDITS)
	flop=$$(sed -n 's/^register \(spare_[0-9_]*_flop\) holds \(\S*\)$$/\1/p' $(ECO3_PLAN_DIR)/report.txt); \
	register=$$(sed -n 's/^register spare_[0-9_]*_flop holds \(\S*\)$$/\1/p' $(ECO3_PLAN_DIR)/report.txt); \
	name=$$(grep -o -m 1 "$$register\$$[A-Za-z0-9_]*" $(ECO3_SYNTH_NETLIST)); \
	test -n "$$flop" -a -n "$$name" || { echo "eco3-equiv: no register pairing in the plan and the synthesis"; exit 1; }; \
	$(EQUIV_RUN) --top $(TOP) --files $(ECO3_SRC)/rtl/files.f --libs "$(SS_LIBS_ALL_VT)" --macro-libs "$(SRAM_LIBS)" \
	  --netlist $(ECO3_DIR)/6_final.v --hints $(ECO3_SYNTH_DIR)/hints --out $(BUILD)/eco3_equiv \
	  --clocks "core_clk fabric_clk" --constants "scan_en=0" --remove-ports scan_out --rename "$$flop=$$name"

eco3-equiv-eco2: $(ECO3_DIR)/6_final.v $(ECO2_SYNTH_NETLIST)
	@status=0; $(EQUIV_RUN) --top $(TOP) --files $(ECO2_SRC)/rtl/files.f --libs "$(SS_LIBS_ALL_VT)" --macro-libs "$(SRAM_LIBS)" \
	  --netlist $(ECO3_DIR)/6_final.v --hints $(ECO2_SYNTH_DIR)/hints --out $(BUILD)/eco3_equiv_eco2 \
	  --clocks "core_clk fabric_clk" --constants "scan_en=0" --remove-ports scan_out \
	  > $(BUILD)/eco3_equiv_eco2.log 2>&1 || status=$$?; tail -5 $(BUILD)/eco3_equiv_eco2.log; \
	if [ $$status -eq 1 ]; then echo "eco3-equiv-eco2: pass: the revision's netlist differs from the functional revision's RTL"; \
	else echo "eco3-equiv-eco2: FAIL: exit $$status, not the proved difference (1)"; exit 1; fi

eco3-scan-shift: $(ECO3_DIR)/6_final.v $(ECO3_DIR)/scan_chains.txt
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(ECO3_DIR)/6_final.v SCAN_CHAINS=$(ECO3_DIR)/scan_chains.txt \
	  SCAN_DIR=$(BUILD)/eco3_scan_shift

# Masks that the change costs: each layer of the two GDS files merged and compared. The held masks
# are those that the revision's frozen table keeps.
ECO3_HELD_MASKS = M1 M6 M7 M8 M9 V5 V6 V7 V8
eco3-masks: $(ECO3_DIR)/6_final.gds $(ECO2_DIR)/6_final.gds eco3/mask_diff.py
	$(KLAYOUT) -b -r eco3/mask_diff.py -rd start=$(ECO2_DIR)/6_final.gds -rd final=$(ECO3_DIR)/6_final.gds \
	  -rd report=$(ECO3_DIR)/reports/masks.txt -rd held="$(ECO3_HELD_MASKS)" > $(ECO3_DIR)/masks.log 2>&1 \
	  || { tail -20 $(ECO3_DIR)/masks.log; exit 1; }
	@grep -E '^(masks changed|held masks changed)' $(ECO3_DIR)/reports/masks.txt

# Summary picture of the revision with its spare groups outlined and the used spares marked
.PHONY: eco3-summary-picture
eco3-summary-picture: $(ECO3_DIR)/6_final_summary.png
$(ECO3_DIR)/6_final_summary.png: scripts/layout_summary.py scripts/layout_def.py $(ECO3_DIR)/6_final.def $(ECO3_DIR)/spares.csv
	$(PYTHON) scripts/layout_summary.py --lef-dir $(PLATFORM_DIR)/lef --spares $(ECO3_DIR)/spares.csv $(ECO3_DIR)/6_final.def $@
