kind = "block"
kit = "asap7"
cells = 56000

[limits]
ir_drop_pct = 1.2

[routing]
top_layer = "M7"

[power]
workload = "test=virus"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.150]

[[timing.port]]
name = ["snap_*"]
modes = ["func"]
input_ns = [0.0, 0.250]

[[timing.port]]
name = ["rd_ready"]
modes = ["func"]
input_ns = [0.0, 0.355]

[[timing.port]]
name = ["rd_*"]
modes = ["func"]
output_ns = [0.0, 0.355]

[[timing.port]]
name = ["pol_flag"]
modes = ["func"]
output_ns = [0.0, 0.390]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]

[[timing.port]]
name = ["*"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_min_positions_per_cycle"
min = 6.0

[[goal]]
figure = "bench_max_flag_latency_cycles"
max = 18
