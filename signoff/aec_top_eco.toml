include = ["signoff/aec_top.limits.toml", "signoff/aec_top.power.toml"]
design = "designs/aec_top_eco.json"

[files]
synth = "build/aec_top_eco/synth/aec_top.v"
def = "build/aec_top_eco/final/aec_top.def"
gds = "build/aec_top_eco/final/aec_top.gds"

# The ECO starts from release 1.2's routed top, as make rebuilds it from the frozen scripts
[frozen]
start = "build/aec_top/final/aec_top.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "netlist"]
except = ["u_cfg_reset_sync.*", "u_core_reset_sync.*", "eco*", "_25527_",
  "_22441_", "_22442_", "_22583_", "_25515_", "_25516_", "_25528_", "_25529_", "_25549_", "_25550_",
  "_25551_", "_25552_", "_25553_", "_25554_", "_25572_", "_25574_", "_25750_", "_25811_", "_25813_"]
reason = "the ECO adds two two-flop copies of the other domain's reset, which join the tree as new sinks on leaf nets of core_clk and cfg_clk, the gates of the patch list (eco*) and a delay cell on the cfg reset copy's input; it removes the one gate whose loads all moved to the patch (the clear handshake's old ready term); the eighteen gates named here are the start cells whose inputs move to the patch's nets (build/aec_top_eco/patch/patch.tsv, connect lines on start cells). Every other cell and connection is release 1.2's"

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

# CLOCK CROSSINGS
[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["capture"]
reason = "in test_mode the reset synchronizers are bypassed from the pins, so the tester's rst_n and cfg_rst_n act directly (specification, Clocks, resets and modes)"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1_n", "u_core_reset.stage2_n", "u_port_reset.stage1_n", "u_port_reset.stage2_n"]
reason = "rst_n is released through two-flop aec_reset_sync chains in core_clk: the core's and the stream ports' own"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_reset.stage1_n", "u_cfg_reset.stage2_n"]
reason = "cfg_rst_n is released through a two-flop aec_reset_sync chain in cfg_clk"

[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
reason = "assertion passes through the synchronizers' clear at once, so registers and clock-gate enables behind them see the reset asynchronously; they reset synchronously and the reset is held for at least four clock edges (specification, Clocks, resets and modes), so a first sample that misses is taken again, and release is synchronous"

[[crossing]]
scheme = "other"
from = ["trst_n"]
to = ["u_tap.instruction", "u_tap.mbist_control", "u_tap.state", "u_tap.tdo"]
reason = "trst_n resets the TAP state, instruction, MBIST_CTRL update stage and tdo directly, so that the TAP answers from the first TCK edge (IEEE 1149.1, review finding S6); the release is safe because tms is held high while trst_n rises, which keeps the state machine in Test-Logic-Reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist_ctrl.busy", "u_bist_ctrl.done", "u_clear_handshake.acknowledge", "u_clear_handshake.request", "u_config_handshake.acknowledge", "u_config_handshake.request", "u_core_regs.status", "u_tap.mbist_control"]
reason = "two-flop aec_sync into the other domain: BIST busy and done into tck, MBIST_CTRL into core_clk (sampled long after the synchronized START), STATUS into cfg_clk, and the toggles of the configuration and clear handshakes"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_reset.stage2_n", "u_core_reset.stage2_n"]
to = ["u_cfg_reset_sync.meta", "u_core_reset_sync.meta"]
reason = "two-flop aec_sync copies of each domain's synchronized reset into the other domain, which hold both sides of the register crossings in reset while either domain is (specification, Register port reset crossing)"

[[crossing]]
scheme = "qualified"
from = ["u_bist_ctrl.fail"]
to = ["u_tap.fail_held"]
reason = "a slice's fail bits settle before its DONE and then hold; the TAP loads them only while the synchronized DONE is set"

[[crossing]]
scheme = "qualified"
from = ["u_config_handshake.hold", "u_clear_handshake.hold"]
to = ["u_config_handshake.dst_data", "u_clear_handshake.dst_data"]
reason = "handshake data held in the source domain until acknowledged; the destination loads it on the synchronized request toggle"

[[inserted]]
hold = { scan_en = 0, "u_slice*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan segments and lockup latches are inserted by the layout flow, which rewires the slices' scan inputs into the chains; those inputs reach only the scan inputs of the slices' flops, which scan_en = 0 leaves unused, so they are held at 0 for the comparison"

# EXTRA BENCH
# The main bench's bist run plants stuck history bits through the macro's model. This one forces them
# on the read data from outside, on other slice choices, so it reaches into the macros and runs on RTL only.
[[extra_bench]]
top = "aec_bist_fault_tb"
files = ["tb/aec_stuck_bit.sv", "tb/aec_bist_fault_tb.sv"]
plusargs = ["+stuck_high=33 +stuck_low=cc", "+stuck_high=cc +stuck_low=33", "+stuck_low=08"]

# The main bench's shortest run again, with the output FIFO's rows in reset and the solver loaders' eps
# word counters watched at their clock gates. It names the gates inside the design, so it runs on RTL only.
[[extra_bench]]
top = "aec_top_watch_tb"
files = ["tb/aec_tb.sv", "tb/aec_top_watch_tb.sv"]
plusargs = ["+test=rounding"]

# Drop is judged at BIST power, with every macro active and the slices in parallel
[power]
workload = "test=bist"

# ECO TARGETS
# Cells and nets within the estimate made before the first run, and setup at the slow corner, hold at the
# fast one, port skew and drop no worse than release 1.2's top as run 12 recorded them (+24.1 ps, +7.4 ps,
# 100.8 ps, 1.14%)
[[goal]]
figure = "cells_added"
max = 20

[[goal]]
figure = "nets_rerouted"
max = 40

[[goal]]
figure = "setup_slack_ns"
min = 0.0240

[[goal]]
figure = "hold_slack_ns"
min = 0.0073

[[goal]]
figure = "port_skew_ns"
max = 0.1009

[[goal]]
figure = "ir_drop_pct"
max = 1.14
