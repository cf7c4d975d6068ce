# Tool commands and their common options; everything else calls them through these variables

THREADS ?= 4

# synthesis
SYNTH ?= gatesyn
SYNTH_OPTIONS = --no-guess
SYNTH_VERSION = $(shell $(SYNTH) --version)
SYNTH_SCRIPT = tools/synth.tcl
# An SDC file that synthesis reads may source others only below its own folder and DESIGN_HOME,
# and the 1 GHz grade's mode files source the base's from constraints/.
SYNTH_RUN = DESIGN_HOME=$(CURDIR) $(SYNTH) $(SYNTH_OPTIONS) $(SYNTH_SCRIPT) -threads $(THREADS)
SYNTH_LINT = $(SYNTH) lint --rules chip

# place and route, OpenROAD commands
PNR ?= laypnr
PNR_OPTIONS = -exit -no_splash -threads $(THREADS)
PNR_VERSION = $(shell $(PNR) --version)
PNR_RUN = $(PNR) $(PNR_OPTIONS)

# four-state simulation
SIM ?= poppy
SIM_VERSION = $(shell $(SIM) --version)
SIM_RUN = $(SIM) sim

# equivalence
EQUIV ?= eqcheck
EQUIV_VERSION = $(shell $(EQUIV) --version)
EQUIV_RUN = python3 tools/eqcheck/run.py --checker $(EQUIV) --synth $(SYNTH) --threads $(THREADS)

# RTL lint, an open tool
LINT = verilator
LINT_RUN = $(LINT) --lint-only -Wall

# the four tools must be on the path before any stage runs
.PHONY: tool-check
tool-check:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV); do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
