kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk", "ring_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["sym_in_*"]
modes = ["func"]
input_ns = [0.0, 0.375]

[[timing.port]]
name = ["sym_out_*"]
modes = ["func"]
output_ns = [0.0, 0.425]
load_ff = 10.0

[[timing.port]]
name = ["ring_in", "ring_shift", "ring_capture", "ring_update", "ring_out"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[goal]]
figure = "bench_words_per_cycle"
min = 1.0

[[goal]]
figure = "bench_refine_latency_cycles"
max = 28

[[goal]]
figure = "bench_latency_spread_cycles"
max = 0

[[goal]]
figure = "die_area_um2"
max = 27875
