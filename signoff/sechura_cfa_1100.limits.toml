kind = "block"
kit = "asap7"
cells = 96000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram7_64x256 = 1.5

[[timing.clock]]
name = "clk_pix"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_fab"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "pix_in_*"
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "pix_out_*"
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["ahb_*", "rst_fab_n"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[goal]]
figure = "bench_throughput_ppc"
min = 2.0

[[goal]]
figure = "bench_max_latency_extra_cycles"
max = 29

[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_extra_cycles - bench_min_latency_extra_cycles"
max = 0

[[goal]]
figure = "latency_frozen_cycles"
value = "bench_max_latency_extra_cycles"
min = 24
max = 24

[[goal]]
figure = "die_area_um2"
min = 35500
max = 36500
