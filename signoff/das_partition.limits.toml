kind = "block"
kit = "asap7"
cells = 102000

[limits]
ir_drop_pct = 1.2

[routing]
top_layer = "M6"

[power]
workload = "test=virus"
macro_mw.fakeregfile_64x64 = 1.8
macro_mw.fakeram_256x64 = 2.5

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.150]
