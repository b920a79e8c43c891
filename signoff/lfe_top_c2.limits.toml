kind = "block"
kit = "asap7"
cells = 21000

[limits]
ir_drop_pct = 2.0

[timing]
max_slew_ns = 0.090
max_delay_ns = 1.0

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_reg"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = "pix_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.550]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "wgt_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.550]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "feat_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.550]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 4.500]
output_ns = [0.0, 4.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[routing]
top_layer = "M7"

[power]
workload = "test=workload"
macro_mw.fakeram_256x64 = 2.5

[[goal]]
figure = "bench_cycles_per_pixel"
max = 144

[[goal]]
figure = "die_area_um2"
max = 173094

[[goal]]
figure = "power_mw"
max = 133.5
