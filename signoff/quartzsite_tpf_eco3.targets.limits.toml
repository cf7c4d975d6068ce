# Quartzsite-TPF metal-only revision: the floorplan revision's port budgets and no request for a
# context's own trigger line at the reset value of CTRL.TRIGGER_REPEAT. Included ahead of the
# base's limits, so that these port entries bind first.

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

# Requests for the trigger line of the context that sent them, over the workload
[[goal]]
figure = "bench_trigger_line_requests"
max = 0
