# Power grid trials on a built top with its grid built again: the drop check
# alone, with the same limits and workload as the top's sign-off and the
# bump feed points that the trial grid gives
include = ["signoff/aec_top.limits.toml", "build/grid/power.toml"]
name = "aec_top.grid"
design = "designs/aec_top.json"

# The slice from a build folder whose slice has passed its whole sign-off
[vars]
slice = "build"

[files]
synth = "build/aec_top/synth/aec_top.v"
def = "build/grid/aec_top.def"

[[mode]]
name = "func"
sdc = ["constraints/aec_top/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/aec_top/bist.sdc"]

[[macro]]
name = "aec_slice"
lef = "$slice/aec_slice/views/aec_slice.lef"
gds = "$slice/aec_slice/final/aec_slice.gds"
lib = { slow = "$slice/aec_slice/views/aec_slice_SS.lib", typical = "$slice/aec_slice/views/aec_slice_TT.lib", fast = "$slice/aec_slice/views/aec_slice_FF.lib" }
report = "$slice/signoff/aec_slice/report.json"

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

[power]
workload = "test=bist"

[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "M7"
top_supply_layer = "M9"
