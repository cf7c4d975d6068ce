# Spare-cell list of each level: every spare of its final DEF, where it stands and whether the level
# has used it. Included after flow/views.mk, which copies each list into the level's views.

SPARE_LIST_INPUTS = scripts/spare_cells.py scripts/layout_def.py flow/settings.tcl
ECO3_DIR ?= $(BUILD)/eco3

# Spares that the metal-only revision rewires, as its plan lists them. Every other level, and every
# other spare, must stay unused.
ECO3_SPARES_USED = $$(sed -n 's/^spares used [0-9]*: //p' $(ECO3_DIR)/plan/report.txt $(ECO3_DIR)/repair/report.txt)

SPARES_EXPECT = --expect-unused --channel-groups
$(ECO3_DIR)/spares.csv: SPARES_EXPECT = --expect-used "$(ECO3_SPARES_USED)" --channel-groups
$(ECO3_DIR)/spares.csv: $(ECO3_DIR)/plan/edits.tcl $(ECO3_DIR)/repair/edits.tcl

# The list is written aside and moved in place only when every expectation holds, so that a failed
# check leaves no list for make to take as up to date.
%/spares.csv: %/6_final.def $(SPARE_LIST_INPUTS)
	$(PYTHON) scripts/spare_cells.py $< --lef-dir $(PLATFORM_DIR)/lef --settings flow/settings.tcl \
	  $(SPARES_EXPECT) --csv $@.new --summary $(@D)/spares.txt > $(@D)/spares.log || { cat $(@D)/spares.log; exit 1; }
	mv $@.new $@

.PHONY: spare-list eco-spare-list eco2-spare-list eco3-spare-list
spare-list: $(LAYOUT_DIR)/spares.csv
	@cat $(<D)/spares.txt
eco-spare-list: $(ECO_DIR)/spares.csv
	@cat $(<D)/spares.txt
eco2-spare-list: $(ECO2_DIR)/spares.csv
	@cat $(<D)/spares.txt
eco3-spare-list: $(ECO3_DIR)/spares.csv
	@cat $(<D)/spares.txt
