# Power of the ECO's top (release 1.3) on the testbench's sustained workload run, for the figures; sign-off stays on BIST
include = ["signoff/aec_top.limits.toml", "signoff/aec_top.power.toml", "build/power/slice_workload.toml"]
design = "designs/aec_top_eco.json"

[files]
synth = "build/aec_top_eco/synth/aec_top.v"
def = "build/aec_top_eco/final/aec_top.def"
gds = "build/aec_top_eco/final/aec_top.gds"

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
model = ["tb/models/aec_sram_fault.sv", "tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches (DLLx1) where a top scan segment changes clock domain and where it enters slice 0's chain on a later clock branch"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "the register port takes byte addresses of 32-bit registers, so bits [1:0] are ignored (interface, Register port)"

[[allow]]
what = "unread_input"
names = ["reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the widest register, DELTA, has 29 bits; unused bits ignore writes (interface, Registers)"

[[inserted]]
hold = { scan_en = 0, "u_slice*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan segments and lockup latches are inserted by the layout flow, which rewires the slices' scan inputs into the chains; those inputs reach only the scan inputs of the slices' flops, which scan_en = 0 leaves unused, so they are held at 0 for the comparison"

# Every slice is given the slice's power on this same workload, which make
# power-workload writes from the slice's own run. Left unset, each slice takes
# the newest slice report that is found, which can be a BIST one.
[power]
workload = "test=workload"
