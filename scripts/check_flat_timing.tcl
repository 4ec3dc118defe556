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
# The port budgets count from the registers that the top's own timing picks
# (scripts/port_reference.tcl, the slices as hard blocks). Flat, the slices'
# registers would join the mean clock arrival and move the reference deep
# into the slices, which the chip's budgets do not do. The constraint files
# are copied with those pins in place of the mean.
set reference_file [setting PORT_REFERENCE build/checks/flat_timing/reference.$mode.$corner.txt]
if {![file exists $reference_file]} {
  fail inputs "$reference_file is missing, so the port budgets have no reference"
  puts "check_flat_timing: $mode at $corner FAILED (missing inputs)"
  exit 1
}
set references {}
set handle [open $reference_file]
foreach line [split [read $handle] \n] {
  if {[llength $line] == 2} {
    dict set references {*}$line
  }
}
close $handle
set sdc_dir [file dirname $reference_file]/sdc.$mode.$corner
file mkdir $sdc_dir
set replaced 0
foreach file [glob constraints/aec_top/*.sdc] {
  set handle [open $file]
  set text [read $handle]
  close $handle
  foreach clock [regexp -all -inline -- {\[at_mean_arrival (\w+)\]} $text] {
    if {[string match {\[*} $clock]} continue
    if {![dict exists $references $clock]} {
      fail inputs "$reference_file gives no reference pin for $clock"
      continue
    }
    # Brackets in a register's name are escaped, or get_pins takes them as a set
    set pin [string map {[ \\[ ] \\]} [dict get $references $clock]]
    set call "\[at_mean_arrival $clock\]"
    incr replaced [regexp -all -- [string map {[ \\[ ] \\]} $call] $text]
    set text [string map [list $call "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"] $text]
  }
  set handle [open $sdc_dir/[file tail $file] w]
  puts -nonewline $handle $text
  close $handle
}
if {$replaced == 0} {
  fail inputs "no port budget in constraints/aec_top counts from at_mean_arrival, so nothing was replaced"
}
if {$failures > 0} {
  puts "check_flat_timing: $mode at $corner FAILED (port references)"
  exit 1
}
puts "NOTE port references: [join [lmap {clock pin} $references {string cat $clock " " $pin}] {, }]"

set ::clock_tree_built 1
read_sdc $sdc_dir/$mode.sdc
dict for {clock pin} $references {
  set found [get_pins -quiet [string map {[ \\[ ] \\]} $pin]]
  if {[llength $found] != 1} {
    fail inputs "the reference pin $pin of $clock names [llength $found] pins in the flat netlist"
  }
}
set_propagated_clock [all_clocks]
set sram_cells [get_lib_cells [lmap cell $slice_macros { string cat */ $cell }]]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Outside shift the top's constraints cut the slices' scan ports (scan data
# moves only in shift); flat, they are the same hierarchical pins.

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
