# Quartzsite-TPF: the specification's limits for the block, as placed flat

kind = "block"
kit = "asap7"
cells = 48000  # the planned count; sign-off allows synthesized netlists up to 1.5 times this

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for the IR analysis
[power.macro_mw]
fakeram_256x64 = 3.0
fakeregfile_128x64 = 3.0
fakeram_256x128 = 5.0

# Clocks, by mode

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.176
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

# Port budgets in the functional mode

[[timing.port]]
name = ["train_valid", "train_data", "fb_valid", "fb_data", "pf_credit"]
modes = ["func"]
input_ns = [0.0, 0.530]

[[timing.port]]
name = ["train_ready", "pf_valid", "pf_data"]
modes = ["func"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.470]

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

# Outline fixed at RTL freeze: die 234.738 x 148.230 um

[[goal]]
figure = "die_area_um2"
max = 34796
