# Quartzsite-TPF floorplan revision: the specification's port budgets for the moved request port,
# and the share of instances that the revision may change. Included ahead of the base's limits,
# so that these port entries bind first.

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

# Instances added, resized or moved, in percent of the base's placed instances
[[goal]]
figure = "changed_cells_pct"
value = "100.0 * (cells_added + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 3.0
