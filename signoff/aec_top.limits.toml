kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "core_clk"
modes = ["func", "capture", "bist"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "cfg_clk"
modes = ["func", "capture", "bist"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "tck"
modes = ["func", "capture", "bist"]
period_ns = 20.0
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

[[timing.port]]
name = "mic_*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.56]

[[timing.port]]
name = "ref_*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.56]

[[timing.port]]
name = "reg_*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "tms"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = "tdi"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = "tdo"
modes = ["func", "capture", "bist"]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_frame_cycles"
max = 20000

[[goal]]
figure = "bench_frame_latency_cycles"
max = 20000

[[goal]]
figure = "die_area_um2"
max = 334120
