# Quartzsite-TPF functional revision: the floorplan revision's port budgets, the share of its
# instances that this revision may change, and no request for a context's own trigger line.
# Included ahead of the base's limits, so that these port entries bind first.

kind = "block"
kit = "asap7"

[[timing.port]]
name = ["pf_valid", "pf_data"]
modes = ["func"]
output_ns = [0.0, 0.647]

[[timing.port]]
name = ["train_valid", "train_data"]
modes = ["func"]
input_ns = [0.0, 0.612]

[[timing.port]]
name = ["pf_credit"]
modes = ["func"]
input_ns = [0.0, 0.530]

# Instances added, resized or moved, in percent of the floorplan revision's placed instances
[[goal]]
figure = "changed_cells_pct"
value = "100.0 * (cells_added + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 3.0

# Requests for the trigger line of the context that sent them, over the workload
[[goal]]
figure = "bench_trigger_line_requests"
max = 0
