# Hand-off views of every revision: GDS, abstract LEF, a timing model per corner, netlist, SPEF
# and the constraints of each mode at each corner. Included after flow/backend.mk; $(PNR_RUN)
# comes from tools/tools.mk.

VIEWS_DIR ?= $(BUILD)/views
VIEWS_CORNERS := SS TT FF
VIEWS_MODES := func shift
VIEWS_REVISIONS := base eco eco2 eco3 1ghz compact
SIGNOFF_HELPER ?= /opt/signoff/sdc.tcl
TCLSH ?= tclsh

# revisions: final database, mode files, file stem and the edge of the request port
ECO_DIR ?= $(BUILD)/eco
ECO_CONSTRAINTS ?= eco/constraints
views_layout_base = $(LAYOUT_DIR)
views_modes_base = constraints
views_name_base = quartzsite_tpf
views_request_edge_base = east
views_layout_eco = $(ECO_DIR)
views_modes_eco = $(ECO_CONSTRAINTS)
views_name_eco = quartzsite_tpf_eco
views_request_edge_eco = south
ECO2_DIR ?= $(BUILD)/eco2
views_layout_eco2 = $(ECO2_DIR)
views_modes_eco2 = $(ECO_CONSTRAINTS)
views_name_eco2 = quartzsite_tpf_eco2
views_request_edge_eco2 = south
ECO3_DIR ?= $(BUILD)/eco3
views_layout_eco3 = $(ECO3_DIR)
views_modes_eco3 = $(ECO_CONSTRAINTS)
views_name_eco3 = quartzsite_tpf_eco3
views_request_edge_eco3 = south
GRADE_DIR ?= $(BUILD)/1ghz
views_layout_1ghz = $(GRADE_DIR)
views_modes_1ghz = 1ghz/constraints
views_name_1ghz = quartzsite_tpf_1ghz
views_request_edge_1ghz = south
COMPACT_DIR ?= $(BUILD)/compact
views_layout_compact = $(COMPACT_DIR)
views_modes_compact = $(ECO_CONSTRAINTS)
views_name_compact = quartzsite_tpf_compact
views_request_edge_compact = south

# Sequential cells with the clock gates' rising clock arc unconditioned, for the constraints step
VIEWS_SEQ_DIR = $(VIEWS_DIR)/liberty
VIEWS_SEQ_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach corner,$(VIEWS_CORNERS),\
  $(VIEWS_SEQ_DIR)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
VIEWS_GATE_CONDITION = when : "(ENA) + (!ENA \* SE)";
$(VIEWS_SEQ_DIR)/%.lib: $(KIT_LIB_DIR)/%.lib
	@mkdir -p $(@D)
	@grep -q '$(VIEWS_GATE_CONDITION)' $< || { echo "$< has no clock gate condition to drop"; exit 1; }
	sed -e '/$(VIEWS_GATE_CONDITION)/d' $< > $@

# The finish stage writes its netlist beside its database.
$(LAYOUT_DIR)/6_final.v: $(LAYOUT_DIR)/6_final.odb
	@test -s $@ || { echo "$@ is missing or empty"; exit 1; }

# A copy is checked against its source every time and renewed only when their contents differ,
# because sign-off runs the views with the layout's files marked old (make -o), which would
# otherwise leave a copy of an earlier layout standing.
define views_copy
	@mkdir -p $(@D)
	@test -s $< || { echo "$< is missing or empty"; exit 1; }
	@cmp -s $< $@ || cp $< $@
endef

# One revision's rules, with $(1) the revision
define views_revision
$(1)_VIEWS = $(VIEWS_DIR)/$(1)
$(1)_WORK = $(VIEWS_DIR)/$(1)/work
$(1)_STEM = $(VIEWS_DIR)/$(1)/$(views_name_$(1))
$(1)_LAYOUT = $(views_layout_$(1))
$(1)_SDC_INPUTS = $$(wildcard $(views_modes_$(1))/*.sdc) $$(LAYOUT_SDC_FILES)
$(1)_ENV = PLATFORM_DIR=$$(PLATFORM_DIR) LAYOUT_DIR=$$($(1)_LAYOUT) VIEWS_DIR=$$($(1)_VIEWS) \
  VIEWS_NAME=$(views_name_$(1)) VIEWS_WORK_DIR=$$($(1)_WORK)
$(1)_FILES = $$($(1)_STEM).gds $$($(1)_STEM).lef $$($(1)_STEM).v $$($(1)_STEM).spef \
  $$(foreach corner,$$(VIEWS_CORNERS),$$($(1)_STEM)_$$(corner).lib) \
  $$(foreach mode,$$(VIEWS_MODES),$$(foreach corner,$$(VIEWS_CORNERS),$$($(1)_STEM)_$$(mode)_$$(corner).sdc))
$(1)_WORK_FILES = $$(foreach mode,$$(VIEWS_MODES),$$(foreach corner,$$(VIEWS_CORNERS),\
  $$($(1)_WORK)/resolved_$$(mode)_$$(corner).sdc $$($(1)_WORK)/arrivals_$$(mode)_$$(corner).txt \
  $$($(1)_WORK)/signoff_slack_$$(mode)_$$(corner).txt)) \
  $$(foreach corner,$$(VIEWS_CORNERS),$$($(1)_WORK)/model_$$(corner).sdc)
$(1)_READBACKS = $$(foreach mode,$$(VIEWS_MODES),$$(foreach corner,$$(VIEWS_CORNERS),\
  $$($(1)_WORK)/readback_$$(mode)_$$(corner).txt))

# The steps' own outputs stay, for the read-back and for the record.
.SECONDARY: $$($(1)_WORK_FILES)

$$($(1)_STEM).gds: $$($(1)_LAYOUT)/6_final.gds FORCE
	$$(views_copy)

$$($(1)_STEM).v: $$($(1)_LAYOUT)/6_final.v FORCE
	$$(views_copy)

$$($(1)_STEM).lef: flow/views.tcl $$(BACKEND_SETTINGS) $$($(1)_LAYOUT)/6_final.odb
	@mkdir -p $$($(1)_WORK)
	$$($(1)_ENV) VIEWS_STEP=abstract $$(PNR_RUN) flow/views.tcl > $$($(1)_WORK)/abstract.log 2>&1 \
	  || { tail -30 $$($(1)_WORK)/abstract.log; exit 1; }
	@grep -h '^views:' $$($(1)_WORK)/abstract.log

# Parasitics from the open extractor, which sign-off also uses, with the kit's via resistances, so
# that the port budgets below resolve on the same wires as at sign-off.
$$($(1)_STEM).spef: flow/views.tcl $$(BACKEND_SETTINGS) $$($(1)_LAYOUT)/6_final.def
	@mkdir -p $$($(1)_WORK)
	$$($(1)_ENV) VIEWS_STEP=parasitics $$(OPENROAD) -exit -no_splash -threads $$(THREADS) flow/views.tcl \
	  > $$($(1)_WORK)/parasitics.log 2>&1 || { tail -30 $$($(1)_WORK)/parasitics.log; exit 1; }
	@grep -h '^views:' $$($(1)_WORK)/parasitics.log

# Each mode at each corner as sign-off reads it, with every port's slack, then written to stand alone
$$($(1)_WORK)/resolved_%.sdc $$($(1)_WORK)/arrivals_%.txt $$($(1)_WORK)/signoff_slack_%.txt: flow/views.tcl \
    flow/port_slack.tcl $$($(1)_STEM).v $$($(1)_STEM).spef $$($(1)_SDC_INPUTS) $$(VIEWS_SEQ_LIBS)
	@mkdir -p $$($(1)_WORK)
	$$($(1)_ENV) VIEWS_SEQ_DIR=$$(VIEWS_SEQ_DIR) VIEWS_STEP=constraints VIEWS_MODE=$$(word 1,$$(subst _, ,$$*)) \
	  VIEWS_CORNER=$$(word 2,$$(subst _, ,$$*)) VIEWS_MODE_FILE=$(views_modes_$(1))/$$(word 1,$$(subst _, ,$$*)).sdc \
	  $$(OPENROAD) -exit -no_splash -threads $$(THREADS) flow/views.tcl > $$($(1)_WORK)/constraints_$$*.log 2>&1 \
	  || { tail -30 $$($(1)_WORK)/constraints_$$*.log; exit 1; }
	@grep -h '^views:' $$($(1)_WORK)/constraints_$$*.log

$$($(1)_STEM)_%.sdc: $$($(1)_WORK)/arrivals_%.txt scripts/handoff_sdc.tcl $$($(1)_SDC_INPUTS)
	$$(TCLSH) scripts/handoff_sdc.tcl -mode $(views_modes_$(1))/$$(word 1,$$(subst _, ,$$*)).sdc \
	  -arrivals $$< -helper $$(SIGNOFF_HELPER) -output $$@ \
	  -header "$(views_name_$(1)), $$(word 1,$$(subst _, ,$$*)) mode at $$(word 2,$$(subst _, ,$$*)) on the final layout"

# The timing models come from the functional mode without port drivers or derates.
$$($(1)_WORK)/model_%.sdc: $$($(1)_WORK)/arrivals_func_%.txt scripts/handoff_sdc.tcl $$($(1)_SDC_INPUTS)
	$$(TCLSH) scripts/handoff_sdc.tcl -model -mode $(views_modes_$(1))/func.sdc -arrivals $$< \
	  -helper $$(SIGNOFF_HELPER) -output $$@ \
	  -header "$(views_name_$(1)), timing model constraints at $$* on the final layout"

# Timing models, one corner a session: with several loaded, every model takes the slow corner's
# clock-to-output.
$$($(1)_STEM)_%.lib: flow/views.tcl $$(BACKEND_SETTINGS) $$($(1)_LAYOUT)/6_final.odb $$($(1)_STEM).spef \
    $$($(1)_WORK)/model_%.sdc
	$$($(1)_ENV) VIEWS_STEP=timing VIEWS_CORNER=$$* VIEWS_MODEL_SDC=$$($(1)_WORK)/model_$$*.sdc \
	  $$(PNR_RUN) flow/views.tcl > $$($(1)_WORK)/timing_$$*.log 2>&1 || { tail -30 $$($(1)_WORK)/timing_$$*.log; exit 1; }
	@grep -h '^views:' $$($(1)_WORK)/timing_$$*.log

# Read back each hand-off SDC alone on the netlist and SPEF, each port's slack against sign-off's
$$($(1)_WORK)/readback_%.txt: flow/views_check.tcl flow/port_slack.tcl $$($(1)_STEM)_%.sdc $$($(1)_STEM).v \
    $$($(1)_STEM).spef $$($(1)_WORK)/signoff_slack_%.txt $$(VIEWS_SEQ_LIBS)
	PLATFORM_DIR=$$(PLATFORM_DIR) VIEWS_STEP=constraints VIEWS_NETLIST=$$($(1)_STEM).v VIEWS_SPEF=$$($(1)_STEM).spef \
	  VIEWS_CORNER=$$(word 2,$$(subst _, ,$$*)) VIEWS_SDC=$$($(1)_STEM)_$$*.sdc VIEWS_SEQ_DIR=$$(VIEWS_SEQ_DIR) \
	  VIEWS_SIGNOFF_SLACK=$$($(1)_WORK)/signoff_slack_$$*.txt VIEWS_REPORT=$$@ \
	  $$(OPENROAD) -exit -no_splash -threads $$(THREADS) flow/views_check.tcl > $$($(1)_WORK)/readback_$$*.log 2>&1 \
	  || { grep -E '^views|Error' $$($(1)_WORK)/readback_$$*.log | tail -20; rm -f $$@; exit 1; }
	@cat $$@

# Read back the rest: the abstract's pins by edge against the netlist, the M7 bands, every model's
# pins, the SPEF on the netlist, the GDS's top cell and outline, and the clock-to-output falling
# from SS to TT to FF
$$($(1)_VIEWS)/views_check.txt: flow/views_check.tcl scripts/liberty_corners.py scripts/views_gds.py \
    $$($(1)_FILES) $$($(1)_READBACKS)
	@for file in $$($(1)_FILES) $$($(1)_READBACKS); do \
	  test -s $$$$file || { echo "$$$$file is missing or empty"; exit 1; }; done
	PLATFORM_DIR=$$(PLATFORM_DIR) VIEWS_STEP=views VIEWS_DIR=$$($(1)_VIEWS) VIEWS_NAME=$(views_name_$(1)) \
	  VIEWS_CORNERS="$$(VIEWS_CORNERS)" VIEWS_REQUEST_EDGE=$(views_request_edge_$(1)) \
	  $$(OPENROAD) -exit -no_splash -threads $$(THREADS) flow/views_check.tcl > $$($(1)_WORK)/views_check.log 2>&1 \
	  || { grep -E '^views|Error' $$($(1)_WORK)/views_check.log | tail -20; exit 1; }
	grep -h '^views:' $$($(1)_WORK)/views_check.log > $$@.new
	cat $$($(1)_READBACKS) >> $$@.new
	$$(PYTHON) scripts/views_gds.py $$($(1)_STEM).gds $$($(1)_STEM).lef >> $$@.new || { cat $$@.new; rm -f $$@.new; exit 1; }
	$$(PYTHON) scripts/liberty_corners.py --corners "$$(VIEWS_CORNERS)" \
	  $$(foreach corner,$$(VIEWS_CORNERS),$$($(1)_STEM)_$$(corner).lib) >> $$@.new \
	  || { cat $$@.new; rm -f $$@.new; exit 1; }
	mv $$@.new $$@

# Spare cells, from the level's own list (flow/spares.mk), which says which of them it has used
$$($(1)_STEM)_spares.csv: $$($(1)_LAYOUT)/spares.csv
	$$(views_copy)
	cp $$($(1)_LAYOUT)/spares.txt $$($(1)_STEM)_spares.txt

.PHONY: views-$(1)
views-$(1): $$($(1)_VIEWS)/views_check.txt $$($(1)_STEM)_spares.csv
	@cat $$<
endef

$(foreach revision,$(VIEWS_REVISIONS),$(eval $(call views_revision,$(revision))))

.PHONY: views
views: $(addprefix views-,$(VIEWS_REVISIONS))
