kind = "block"
kit = "asap7"
cells = 80000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram7_256x32 = 1.69
macro_mw.fakeram_256x64 = 2.82

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.625
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.021]

[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 0.316]
output_ns = [0.0, 0.316]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "box_*"
modes = ["func"]
input_ns = [0.0, 0.281]
output_ns = [0.0, 0.281]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.352]
output_ns = [0.0, 0.352]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.703]
output_ns = [0.0, 0.703]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 0.703]
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[goal]]
figure = "bench_point_rate"
min = 1.2

[[goal]]
figure = "die_area_um2"
max = 42820

[[goal]]
figure = "power_mw"
max = 146
