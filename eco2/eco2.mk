# Functional revision quartzsite_tpf_eco2: no replay context requests its own trigger line. The
# RTL and model change is a patch applied to a copy; the layout changes are stages on the
# floorplan revision's routed database. Included by the Makefile after eco/eco.mk.

ECO2_DIR ?= $(BUILD)/eco2
ECO2_SRC = $(ECO2_DIR)/src
ECO2_PATCH = eco2/replay_trigger_line.patch
ECO2_COPIED = rtl model tests tb

# the patched copy, with its vectors made again by the patched model
ECO2_SRC_INPUTS = $(ECO2_PATCH) $(RTL_LIST) $(RTL_FILES) $(wildcard model/*.py) $(wildcard tests/*.py) \
  $(wildcard tests/cases/*.stim tests/cases/drops/*.stim) $(wildcard tb/*.sv tb/*.svh tb/*.f tb/cases.list)
$(ECO2_DIR)/src.sha256: FORCE
	@mkdir -p $(@D)
	$(call stamp,$(ECO2_SRC_INPUTS),'$(ECO2_COPIED)')

$(ECO2_SRC)/rtl/files.f: $(ECO2_DIR)/src.sha256
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r $(ECO2_COPIED) $(ECO2_SRC)/
	patch -p1 --no-backup-if-mismatch -d $(ECO2_SRC) < $(ECO2_PATCH)
	$(PYTHON) $(ECO2_SRC)/model/gen_cases.py --output $(ECO2_SRC)/tests/cases
	sed -i -e 's|^rtl/|$(ECO2_SRC)/rtl/|' $(ECO2_SRC)/rtl/files.f
	printf '%s\n' '+incdir+tb' '-f $(ECO2_SRC)/rtl/files.f' $(MACRO_MODELS) \
	  $$(grep '^tb/' tb/files.f) > $(ECO2_SRC)/tb/files.f
	printf '%s\n' '+incdir+tb' '-f $(ECO2_SRC)/rtl/files.f' $(MACRO_MODELS) \
	  $$(grep '^tb/' tb/xcheck.f) > $(ECO2_SRC)/tb/xcheck.f
	@git diff --no-index --stat tests/cases $(ECO2_SRC)/tests/cases || true

.PHONY: eco2-src eco2-synth
eco2-src: $(ECO2_SRC)/rtl/files.f

# synthesis of the patched RTL, with the base's script and settings
ECO2_SYNTH_DIR = $(ECO2_DIR)/synth
ECO2_SYNTH_NETLIST = $(ECO2_SYNTH_DIR)/$(TOP).v
ECO2_SYNTH_ARGUMENTS = $(subst -files $(RTL_LIST),-files $(ECO2_SRC)/rtl/files.f,$(subst -out $(SYNTH_DIR),-out $(ECO2_SYNTH_DIR),$(SYNTH_ARGUMENTS)))

$(ECO2_SYNTH_DIR)/inputs.sha256: $(ECO2_SRC)/rtl/files.f FORCE
	@mkdir -p $(@D)
	$(call stamp,$(ECO2_SRC)/rtl/*.sv $(ECO2_SRC)/rtl/files.f $(wildcard constraints/*.sdc) $(SYNTH_SCRIPT) tools/tools.mk,'$(SYNTH_VERSION)' '$(SYNTH_RUN) $(ECO2_SYNTH_ARGUMENTS)')

$(ECO2_SYNTH_NETLIST): $(ECO2_SYNTH_DIR)/inputs.sha256
	$(SYNTH_RUN) $(ECO2_SYNTH_ARGUMENTS) > $(ECO2_SYNTH_DIR)/synth.log 2>&1 || { tail -n 40 $(ECO2_SYNTH_DIR)/synth.log; exit 1; }

eco2-synth: $(ECO2_SYNTH_NETLIST)
	@cat $(ECO2_SYNTH_DIR)/summary.txt

# The patch: the changed endpoints' cones of the new netlist, brought into the floorplan
# revision's final netlist, and that netlist's scan chains with the new registers
ECO2_START = $(ECO_DIR)/6_final.odb
ECO2_PATCH_DIR = $(ECO2_DIR)/patch
ECO2_PATCH_TCL = $(ECO2_PATCH_DIR)/patch.tcl
ECO2_PATCH_INPUTS = eco2/patch_netlist.py $(ECO_DIR)/6_final.v $(ECO_DIR)/6_final.def $(ECO2_SYNTH_NETLIST) $(ECO_DIR)/scan_chains.txt
ECO2_LIBS = $(SS_LIBS_ALL_VT)

$(ECO2_PATCH_DIR)/inputs.sha256: $(ECO2_PATCH_INPUTS) FORCE
	@mkdir -p $(@D)
	$(call stamp,$(ECO2_PATCH_INPUTS),'$(ECO2_LIBS)')

$(ECO2_PATCH_TCL): $(ECO2_PATCH_DIR)/inputs.sha256
	$(PYTHON) eco2/patch_netlist.py --old $(ECO_DIR)/6_final.v --new $(ECO2_SYNTH_NETLIST) \
	  --liberty $(ECO2_LIBS) --macro-lef $(SRAM_LEFS) --chains $(ECO_DIR)/scan_chains.txt --def $(ECO_DIR)/6_final.def \
	  --tcl $@.new --chains-out $(ECO2_PATCH_DIR)/scan_chains.txt --report $(ECO2_PATCH_DIR)/report.txt \
	  > $(ECO2_PATCH_DIR)/patch.log 2>&1 || { tail -20 $(ECO2_PATCH_DIR)/patch.log; exit 1; }
	mv $@.new $@
	@grep -E '^(changed endpoints|new registers|single-net patch|cells copied|registers added|cells removed)' \
	  $(ECO2_PATCH_DIR)/report.txt

# round 1 on the floorplan revision's routed database
ECO2_ENV = PLATFORM_DIR=$(PLATFORM_DIR) ECO_DIR=$(ECO2_DIR) ECO_SDC=$(ECO_SDC) ECO2_PATCH=$(ECO2_PATCH_TCL) \
  ECO2_SPEF=$(ECO_DIR)/6_final.spef ECO2_BASE_PORTS=$(ECO_REPORTS)/round_$(ECO_LAST_ROUND)_ports.txt
ECO2_SETTINGS = '$(PNR_VERSION)' '$(ECO2_ENV) $(PNR_RUN)'
ECO2_ROUND_INPUTS = eco2/round_1.tcl eco2/spef_without.py $(ECO_COMMON) $(ECO_SDC_FILES) $(ECO2_PATCH_TCL) \
  $(ECO2_START) $(ECO_DIR)/6_final.spef
$(ECO2_DIR)/round_1.sha256: $(ECO2_ROUND_INPUTS) FORCE
	$(call stamp,$(ECO2_ROUND_INPUTS),$(ECO2_SETTINGS))

$(ECO2_DIR)/round_1.odb: $(ECO2_DIR)/round_1.sha256
	@mkdir -p $(ECO2_DIR)/reports
	$(ECO2_ENV) ECO_INPUT=$(ECO2_START) $(PNR_RUN) eco2/round_1.tcl > $(ECO2_DIR)/round_1.log 2>&1 \
	  || { tail -40 $(ECO2_DIR)/round_1.log; exit 1; }
	@cat $(ECO2_DIR)/reports/round_1_summary.txt

# final database, with the base's finishing script
ECO2_FINISH_INPUTS = flow/finish.tcl flow/settings.tcl $(ECO2_DIR)/round_1.odb
$(ECO2_DIR)/6_final.sha256: $(ECO2_FINISH_INPUTS) FORCE
	$(call stamp,$(ECO2_FINISH_INPUTS),$(ECO2_SETTINGS))

$(ECO2_DIR)/6_final.odb: $(ECO2_DIR)/6_final.sha256
	cp $(ECO2_DIR)/round_1.odb $(ECO2_DIR)/5_route.odb
	grep '^router_violations' $(ECO2_DIR)/reports/round_1_summary.txt > $(ECO2_DIR)/reports/detailed_route_summary.txt
	PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DIR=$(ECO2_DIR) $(PNR_RUN) flow/finish.tcl > $(ECO2_DIR)/6_final.log 2>&1 \
	  || { tail -40 $(ECO2_DIR)/6_final.log; exit 1; }
	@cat $(ECO2_DIR)/reports/finish_summary.txt

$(ECO2_DIR)/6_final.def $(ECO2_DIR)/6_final.v: $(ECO2_DIR)/6_final.odb
	@test -s $@

$(ECO2_DIR)/6_final.gds: $(ECO2_DIR)/6_final.def flow/stream_gds.py
	$(KLAYOUT) -zz -r flow/stream_gds.py -rd def_file=$(ECO2_DIR)/6_final.def -rd gds_file=$@ \
	  -rd lyt_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(BACKEND_LEFS)" -rd cell_gds="$(CELL_GDS)" \
	  -rd allow_empty='$(GDS_ALLOW_EMPTY)' > $(ECO2_DIR)/6_final_gds.log 2>&1 \
	  || { tail -20 $(ECO2_DIR)/6_final_gds.log; rm -f $@; exit 1; }
	@grep '^stream_gds' $(ECO2_DIR)/6_final_gds.log

$(ECO2_DIR)/scan_chains.txt: $(ECO2_PATCH_TCL)
	@cmp -s $(ECO2_PATCH_DIR)/scan_chains.txt $@ || cp $(ECO2_PATCH_DIR)/scan_chains.txt $@

.PHONY: eco2 eco2-skew eco2-count eco2-check-floorplan eco2-equiv eco2-equiv-1.0 eco2-scan-shift eco2-bench
eco2: $(ECO2_DIR)/6_final.gds $(ECO2_DIR)/scan_chains.txt

eco2-skew: $(ECO2_DIR)/6_final.odb
	$(MAKE) --no-print-directory -o $(ECO2_DIR)/6_final.odb clock-skew LAYOUT_DIR=$(ECO2_DIR)

# The specification lets a revision add, resize or move at most 3% of the instances that it
# starts from; the count against the base is given too.
eco2-count: $(ECO2_DIR)/6_final.def
	$(PYTHON) eco/count_changes.py --base $(ECO_DIR)/6_final.def --revision $(ECO2_DIR)/6_final.def \
	  --limit-pct $(ECO_CHANGE_LIMIT_PCT)
	-$(PYTHON) eco/count_changes.py --base $(ECO_BASE_DIR)/6_final.def --revision $(ECO2_DIR)/6_final.def \
	  --limit-pct $(ECO_CHANGE_LIMIT_PCT)

eco2-check-floorplan: $(ECO2_DIR)/6_final.def $(ECO2_DIR)/scan_chains.txt
	$(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl --lef-dir $(PLATFORM_DIR)/lef \
	  --floorplan $(ECO_BASE_DIR)/2_2_scan_swap.def --placed $(ECO2_DIR)/6_final.def \
	  --chains $(ECO2_DIR)/scan_chains.txt $(ECO_PIN_SIDES)

# Equivalence of the revision's final netlist with the patched RTL, and the check that it differs
# from the 1.0 RTL, which must fail for the change to be in the layout
eco2-equiv: $(ECO2_DIR)/6_final.v $(ECO2_SYNTH_NETLIST)
	$(EQUIV_RUN) --top $(TOP) --files $(ECO2_SRC)/rtl/files.f --libs "$(SS_LIBS_ALL_VT)" --macro-libs "$(SRAM_LIBS)" \
	  --netlist $(ECO2_DIR)/6_final.v --hints $(ECO2_SYNTH_DIR)/hints --out $(BUILD)/eco2_equiv \
	  --clocks "core_clk fabric_clk" --constants "scan_en=0" --remove-ports scan_out

eco2-equiv-1.0: $(ECO2_DIR)/6_final.v $(SYNTH_NETLIST)
	@status=0; $(EQUIV_RUN) --top $(TOP) --files $(RTL_LIST) --libs "$(SS_LIBS_ALL_VT)" --macro-libs "$(SRAM_LIBS)" \
	  --netlist $(ECO2_DIR)/6_final.v --hints $(SYNTH_DIR)/hints --out $(BUILD)/eco2_equiv_1.0 \
	  --clocks "core_clk fabric_clk" --constants "scan_en=0" --remove-ports scan_out \
	  > $(BUILD)/eco2_equiv_1.0.log 2>&1 || status=$$?; tail -5 $(BUILD)/eco2_equiv_1.0.log; \
	if [ $$status -eq 1 ]; then echo "eco2-equiv-1.0: pass: the revision's netlist differs from the 1.0 RTL"; \
	else echo "eco2-equiv-1.0: FAIL: exit $$status, not the proved difference (1)"; exit 1; fi

eco2-scan-shift: $(ECO2_DIR)/6_final.v $(ECO2_DIR)/scan_chains.txt
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(ECO2_DIR)/6_final.v SCAN_CHAINS=$(ECO2_DIR)/scan_chains.txt \
	  SCAN_DIR=$(BUILD)/eco2_scan_shift
