# Power of the slice on the testbench's sustained workload run, for the figures; sign-off stays on BIST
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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the layout flow after the floorplan"

[power]
workload = "test=workload"
