# Floorplan and scan check of the compact derivative and its floorplan study

COMPACT_CHECK_STAGE ?= 6_final
COMPACT_LIMITS = signoff/quartzsite_tpf_compact.limits.toml
COMPACT_CHECK = $(PYTHON) scripts/check_floorplan.py --lef-dir $(PLATFORM_DIR)/lef --pin-side pf_=south-west \
  --limits $(COMPACT_LIMITS) --settings flow/settings.tcl --settings $(COMPACT_SETTINGS)

# The layout's files are prerequisites without a rule at this level, so a stage that is present is
# never rebuilt and a missing one stops make. COMPACT_CHECK_STAGE=3_place checks the placed database.
.PHONY: compact-check-floorplan
compact-check-floorplan: $(COMPACT_DIR)/$(COMPACT_CHECK_STAGE).def $(COMPACT_DIR)/scan_chains.txt
	$(COMPACT_CHECK) --floorplan $(COMPACT_DIR)/2_2_scan_swap.def --placed $(COMPACT_DIR)/$(COMPACT_CHECK_STAGE).def \
	  --chains $(COMPACT_DIR)/scan_chains.txt

# Each study arrangement at placement: make compact-study-check-narrow_channels and so on
COMPACT_STUDY_CHECKS = $(patsubst compact/study/%.tcl,compact-study-check-%,$(wildcard compact/study/*.tcl))
.PHONY: $(COMPACT_STUDY_CHECKS)
$(COMPACT_STUDY_CHECKS): compact-study-check-%: $(COMPACT_STUDY_DIR)/%/3_place.def $(COMPACT_STUDY_DIR)/%/scan_chains.txt
	$(COMPACT_CHECK) --settings compact/study/$*.tcl --floorplan $(COMPACT_STUDY_DIR)/$*/2_2_scan_swap.def \
	  --placed $(COMPACT_STUDY_DIR)/$*/3_place.def --chains $(COMPACT_STUDY_DIR)/$*/scan_chains.txt
