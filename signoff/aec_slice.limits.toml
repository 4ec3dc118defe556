kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 0.8

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 2.4
macro_mw.fakeram_256x64 = 1.4
macro_mw.fakeram7_128x64 = 0.8
macro_mw.fakeram7_256x32 = 0.8

[[timing.clock]]
name = "core_clk"
modes = ["func", "capture", "bist"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

[[goal]]
figure = "bench_frame_cycles"
max = 20000

[[goal]]
figure = "bench_frame_latency_cycles"
max = 20000

[[goal]]
figure = "die_area_um2"
max = 33265
