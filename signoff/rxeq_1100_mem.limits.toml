kind = "block"
kit = "asap7"
cells = 90000

[limits]
ir_drop_pct = 3

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk_reg"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk_core", "clk_reg"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 0.35]

[[timing.port]]
name = ["dec_*"]
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_64x256 = 3.3
macro_mw.fakeram7_64x28 = 1.1
macro_mw.fakeram7_128x64 = 2.5

[[goal]]
figure = "bench_decisions_per_kcycle"
min = 960

[[goal]]
figure = "bench_latency_cycles"
min = 10
max = 10

[[goal]]
figure = "die_area_um2"
max = 22900

[[goal]]
figure = "power_mw"
max = 38.0
