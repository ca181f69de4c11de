kind = "block"
kit = "asap7"
cells = 30000

[limits]
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x32 = 2.0
macro_mw.fakeram_256x64 = 2.0

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.033]

[[timing.port]]
name = ["sample_*"]
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["obs_*"]
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[timing.port]]
name = ["dac_*"]
modes = ["func"]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["ring_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_samples_per_cycle"
min = 4.0

[[goal]]
figure = "bench_max_latency_cycles"
max = 9

[[goal]]
figure = "bench_max_latency_spread_cycles"
max = 0

[[goal]]
figure = "die_area_um2"
max = 103400
