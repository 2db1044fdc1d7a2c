kind = "block"
kit = "asap7"
cells = 76000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.7127
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_64x64 = 1.5

[[goal]]
figure = "bench_merge_interval_cycles"
max = 32

[[goal]]
figure = "die_area_um2"
max = 10050
