kind = "block"
kit = "asap7"
cells = 30000

[limits]
ir_drop_pct = 1.0

[timing]
max_slew_ns = 0.090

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

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
workload = "test=workload"
macro_mw.fakeram7_128x64 = 1.5
macro_mw.fakeram_256x128 = 3.5

[[goal]]
figure = "die_area_um2"
max = 12255

[[goal]]
figure = "power_mw"
max = 28.7

[[goal]]
figure = "bench_cycles_per_pixel_1x1"
max = 16

[[goal]]
figure = "bench_cycles_per_pixel"
max = 144
