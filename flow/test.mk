# Scan shift through every chain of a placed or routed netlist, from the chain list of placement

BUILD ?= build
LAYOUT_DIR ?= $(BUILD)/layout
PYTHON ?= python3
SCAN_NETLIST ?= $(LAYOUT_DIR)/3_place.v
SCAN_CHAINS ?= $(LAYOUT_DIR)/scan_chains.txt
SCAN_DIR ?= $(BUILD)/scan_shift

# The kit models its RVT cells only; scripts/scan_shift.py wraps them for LVT and SLVT.
CELL_MODEL_DIR = $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS := asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
  asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v

.PHONY: scan-shift
scan-shift:
	$(PYTHON) scripts/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	  --models $(CELL_MODEL_DIR) --model-files "$(CELL_MODELS)" --macros $(wildcard macros/*.sv) \
	  --bench tb/scan_shift_tb.sv --out $(SCAN_DIR)
	SIM=$(SIM) tools/sim_scan.sh $(SCAN_DIR)
