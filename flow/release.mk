# Each level's RTL against the hashes of release 1.7, the RTL that its layouts are built from. Included
# after every level's make file, since the patched copies are their rules.

RTL_RELEASE_MANIFEST ?= signoff/rtl_release_1.7.sha256
rtl_release_dir_base = rtl
rtl_release_dir_eco = rtl
rtl_release_dir_eco2 = $(ECO2_SRC)/rtl
rtl_release_dir_eco3 = $(ECO3_SRC)/rtl
rtl_release_dir_1ghz = $(GRADE_SRC)/rtl
rtl_release_dir_compact = $(COMPACT_SRC)/rtl
RTL_RELEASE_LEVELS := base eco eco2 eco3 1ghz compact

.PHONY: rtl-release $(addprefix rtl-release-,$(RTL_RELEASE_LEVELS))
rtl-release: $(addprefix rtl-release-,$(RTL_RELEASE_LEVELS))

rtl-release-base rtl-release-eco: $(RTL_LIST) $(RTL_FILES)
rtl-release-eco2: $(ECO2_SRC)/rtl/files.f
rtl-release-eco3: $(ECO3_SRC)/rtl/files.f
rtl-release-1ghz: $(GRADE_SRC)/rtl/files.f
rtl-release-compact: $(COMPACT_SRC)/rtl/files.f
$(addprefix rtl-release-,$(RTL_RELEASE_LEVELS)): rtl-release-%:
	$(PYTHON) scripts/rtl_release.py check --manifest $(RTL_RELEASE_MANIFEST) --level $* --rtl $(rtl_release_dir_$*)
