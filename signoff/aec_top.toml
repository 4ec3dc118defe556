include = ["signoff/aec_top.limits.toml", "signoff/aec_top.power.toml"]
design = "designs/aec_top.json"

[files]
synth = "build/aec_top/synth/aec_top.v"
def = "build/aec_top/final/aec_top.def"
gds = "build/aec_top/final/aec_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/aec_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aec_top/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/aec_top/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/aec_top/bist.sdc"]

[[macro]]
name = "aec_slice"
lef = "build/aec_slice/views/aec_slice.lef"
gds = "build/aec_slice/final/aec_slice.gds"
lib = { slow = "build/aec_slice/views/aec_slice_SS.lib", typical = "build/aec_slice/views/aec_slice_TT.lib", fast = "build/aec_slice/views/aec_slice_FF.lib" }

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches (DLLx1) where a top scan segment changes clock domain and where it enters slice 0's chain on a later clock branch"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan segments and lockup latches are inserted by the layout flow"

# Drop is judged at BIST power, with every macro active and the slices in parallel
[power]
workload = "test=bist"
