source flow/common/libraries.tcl
source flow/aec_top/setup.tcl

set corner [setting CORNER slow]
set mode [setting MODE func]
set stage [setting STAGE final]
set out [setting PORT_REFERENCE_OUT build/checks/flat_timing/reference.$mode.$corner.txt]

set db_file $build_dir/$stage/$design.odb
set spef_file $build_dir/$stage/$design.spef
foreach file [list $db_file $spef_file] {
  if {![file exists $file]} {
    puts "port_reference: $file is missing"
    exit 1
  }
}

# LAYOUT AND TIMING
# The top routed and extracted, with the slices as hard blocks (their timing views)
set ::clock_tree_built 1
load_stage $db_file $corner
read_sdc [file dirname $sdc_file]/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $spef_file

# REFERENCE PINS
# The registers from which the top's port budgets count. Flat timing reuses
# these pins, because there the slices' registers would join the mean clock
# arrival, which the top's budgets do not count.
set handle [open $out w]
set missing 0
foreach clock {core_clk cfg_clk tck} {
  set options [at_mean_arrival $clock]
  set at [lsearch -exact $options -reference_pin]
  if {$at < 0} {
    puts "port_reference: no reference pin for $clock in $mode at $corner"
    incr missing
    continue
  }
  set pin [get_full_name [lindex $options $at+1]]
  puts $handle "$clock $pin"
  puts "port_reference: $clock $pin at [format %.1f [mean_clock_arrival $clock]] ps"
}
close $handle
if {$missing} {
  exit 1
}
puts "port_reference: $mode at $corner written to $out"
exit 0
