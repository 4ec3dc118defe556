source flow/common/libraries.tcl
source flow/aec_slice/setup.tcl
set slice_macros $macro_cells
source flow/aec_top/setup.tcl

set corner [setting CORNER slow]
set mode [setting MODE func]
set stage [setting STAGE final]
set failures 0

proc fail {item message} {
  puts "FAIL $item: $message"
  incr ::failures
}

proc pass {item message} {
  puts "PASS $item: $message"
}

# INPUTS
# Both levels routed and extracted. A preview (PREVIEW=1) may time a top that
# is not routed yet, on ideal top-level wires, and never passes.
set top_netlist [setting TOP_NETLIST build/aec_top/$stage/aec_top.v]
set top_spef [setting TOP_SPEF build/aec_top/$stage/aec_top.spef]
set slice_netlist [setting SLICE_NETLIST build/aec_slice/final/aec_slice.v]
set slice_spef [setting SLICE_SPEF build/aec_slice/final/aec_slice.spef]
set preview [setting PREVIEW 0]
set inputs [list $top_netlist $slice_netlist $slice_spef]
if {!$preview} {
  lappend inputs $top_spef
}
foreach file $inputs {
  if {![file exists $file]} {
    fail inputs "$file is missing, so the hierarchy cannot be timed flat"
  }
}
if {$failures > 0} {
  puts "check_flat_timing: $mode at $corner FAILED (missing inputs)"
  exit 1
}
puts "check_flat_timing: $mode mode at the $corner corner"
puts "  top   $top_netlist, [expr {$preview ? "no parasitics (preview)" : $top_spef}]"
puts "  slice $slice_netlist, $slice_spef"

# DESIGN
set macro_cells $slice_macros
read_kit_liberty $corner
read_verilog $top_netlist
read_verilog $slice_netlist
link_design aec_top

# CONSTRAINTS
# The top's constraints of the mode, behind the built trees. The slice's own
# constraints derate the SRAMs' typical-only views by 10%, which the top's do
# not, so the same derate is applied here.
set ::clock_tree_built 1
read_sdc constraints/aec_top/$mode.sdc
set_propagated_clock [all_clocks]
set sram_cells [get_lib_cells [lmap cell $slice_macros { string cat */ $cell }]]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Outside shift the slice's constraints also cut its scan ports, since scan
# data moves only in shift. Flat, those ports are hierarchical pins between
# the lockup latch at one slice's chain end and the next slice's first scan
# flop, so the same cut is made through them.
if {$mode ne "shift"} {
  set_false_path -through [get_pins u_slice*/scan_in*]
  set_false_path -through [get_pins u_slice*/scan_out*]
}

# PARASITICS
if {!$preview} {
  read_spef $top_spef
}
set slices [get_cells -filter "ref_name == aec_slice" *]
if {[llength $slices] != $slice_count} {
  fail inputs "[llength $slices] instances of aec_slice in $top_netlist, $slice_count expected"
}
foreach slice $slices {
  read_spef -path [get_full_name $slice] $slice_spef
}
if {[setting FAULTS ""] ne ""} {
  puts "NOTE faults: planted from $::env(FAULTS)"
  source $::env(FAULTS)
}

# SLACK
set results {}
foreach {side name} {max setup min hold} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  set figure [format "%s %s at %s: worst %.1f ps, total %.1f ps" $mode $name $corner $worst $total]
  if {$worst < 0} {
    fail $name $figure
  } else {
    pass $name $figure
  }
  report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -digits 1
}
report_check_types -violators -max_slew -max_capacitance -max_fanout

if {$preview} {
  puts "check_flat_timing: $mode at $corner, preview without the top's parasitics, not a result"
  exit 2
}
if {$failures > 0} {
  puts "check_flat_timing: $mode at $corner FAILED ($failures)"
  exit 1
}
puts "check_flat_timing: $mode at $corner passed"
exit 0
