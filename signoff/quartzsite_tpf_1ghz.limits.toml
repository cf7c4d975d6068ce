# Quartzsite-TPF, 1 GHz speed grade: the specification's limits for the block, as placed flat.
# Same function, outline, corners, uncertainty, layers and SRAM power as the 850 MHz levels, with
# core_clk at 1.000 ns. Every port budget keeps its share of the period that it has at 1.176 ns
# in the floorplan revision: 0.530 -> 0.451, 0.470 -> 0.400, 0.612 -> 0.520, 0.647 -> 0.550 ns.
# The AHB-Lite budgets are on fabric_clk, which does not change.

kind = "block"
kit = "asap7"
cells = 48000  # the planned count; sign-off allows synthesized netlists up to 1.5 times this

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for the IR analysis: the 850 MHz figures (3 and 5 mW) scaled by 1000/850, since the
# macros are accessed as often per cycle
[power.macro_mw]
fakeram_256x64 = 3.53
fakeregfile_128x64 = 3.53
fakeram_256x128 = 5.88

# Clocks, by mode

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.000
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["fabric_clk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["core_clk", "fabric_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Port budgets in the functional mode (request port on the south edge, as in the floorplan revision)

[[timing.port]]
name = ["train_valid", "train_data"]
modes = ["func"]
input_ns = [0.0, 0.520]

[[timing.port]]
name = ["fb_valid", "fb_data", "pf_credit"]
modes = ["func"]
input_ns = [0.0, 0.451]

[[timing.port]]
name = ["pf_valid", "pf_data"]
modes = ["func"]
output_ns = [0.0, 0.550]

[[timing.port]]
name = ["train_ready"]
modes = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.451]
output_ns = [0.0, 0.400]

# Port budgets in scan shift

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Drivers and loads, every mode

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Throughput and first-prefetch latency, from the bench's FIGURE lines

[[goal]]
figure = "bench_train_rate"
min = 1.0

[[goal]]
figure = "bench_prefetch_rate"
min = 1.0

[[goal]]
figure = "bench_first_prefetch_cycles"
max = 8

# No request for a context's own trigger line over the workload, at CTRL.TRIGGER_REPEAT's reset value

[[goal]]
figure = "bench_trigger_line_requests"
max = 0

# The outline of the 850 MHz levels: die 234.738 x 148.230 um

[[goal]]
figure = "die_area_um2"
max = 34796
