kind = "block"
kit = "asap7"
cells = 20000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram7_128x64 = 1.5
macro_mw.fakeram_256x64 = 1.5

[[timing.clock]]
name = "sys_clk"
modes = ["capture", "compute"]
period_ns = 0.941
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "ch_clk"
modes = ["capture", "compute"]
period_ns = 0.941
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "eng_clk"
modes = ["capture", "compute"]
period_ns = 0.941
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = "adc_*"
modes = ["capture", "compute"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = "wr_*"
modes = ["capture", "compute"]
output_ns = [0.0, 0.590]

[[timing.port]]
name = "nrz_*"
modes = ["capture", "compute"]
input_ns = [0.0, 0.650]

[[timing.port]]
name = "reg_*"
modes = ["capture", "compute"]
input_ns = [0.0, 0.520]
output_ns = [0.0, 0.520]

[[goal]]
figure = "bench_pass_cycles"
max = 79

[[goal]]
figure = "power_mw"
max = 100
