kind = "block"
kit = "asap7"
cells = 44000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.7127
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.290]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 0.320]

[[timing.port]]
name = ["ring_in", "ring_shift", "ring_update"]
modes = ["func"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["ring_out"]
modes = ["func"]
output_ns = [0.0, 10.0]

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_event_interval_cycles"
max = 630

[[goal]]
figure = "bench_jet_latency_cycles"
max = 520

[[goal]]
figure = "bench_merge_interval_cycles"
max = 32

[[goal]]
figure = "die_area_um2"
max = 98000
