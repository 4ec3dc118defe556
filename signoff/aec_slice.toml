include = "signoff/aec_slice.limits.toml"
design = "designs/aec_slice.json"

[files]
synth = "build/aec_slice/synth/aec_slice.v"
def = "build/aec_slice/final/aec_slice.def"
gds = "build/aec_slice/final/aec_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/aec_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aec_slice/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/aec_slice/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/aec_slice/bist.sdc"]

# The slice's own port budgets, derived in the constraints note
[[timing.port]]
name = "*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.75]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/aec_sram_fault.sv", "tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches (DLLx1) at each scan chain's output, where the chain leaves the slice"

[[allow]]
what = "unread_input"
names = ["ctl_delta[0]", "ctl_delta[1]"]
reason = "the solver adds delta at quarter scale (DELTA >>> 2), so the two lowest bits of the register never reach it"

[[allow]]
what = "unread_input"
names = ["slice_id", "test_mode"]
reason = "kept at the partition boundary for the plan's port list: every slice works on local band numbers, and its reset comes synchronized from the top, so neither is read inside"

[[retimed]]
registers = ["u_filter.*"]
reason = "synthesis joins the filter lane's equal operand registers (left_* with word_*) and splits its product registers into byte halves, which the register-by-register comparison cannot pair; the equivalence proof of the synthesized and placed netlists covers the lane"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the layout flow after the floorplan"

# The top's testbench with checkers bound on the slices' clock gates, history macro and solver
[[extra_bench]]
top = "aec_slice_watch_tb"
files = ["rtl/aec_fifo.sv", "rtl/aec_handshake.sv", "rtl/aec_core_regs.sv", "rtl/aec_stream_in.sv",
         "rtl/aec_decorrelator.sv", "rtl/aec_router.sv", "rtl/aec_spine_stage.sv", "rtl/aec_merge.sv",
         "rtl/aec_ref_out.sv", "rtl/aec_regfile.sv", "rtl/aec_tap.sv", "rtl/aec_bist_ctrl.sv", "rtl/aec_top.sv",
         "tb/aec_tb.sv", "tb/aec_slice_watch_tb.sv"]
plusargs = ["+test=rounding"]

# Drop is judged at BIST power, with every macro active and the slices in parallel
[power]
workload = "test=bist"
