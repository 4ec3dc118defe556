source flow/common/libraries.tcl
source flow/aec_top/setup.tcl

set file $::env(HANDOFF_FILE)
set failures 0

proc judge {ok message} {
  if {$ok} {
    puts "PASS $message"
  } else {
    puts "FAIL $message"
    incr ::failures
  }
}

# DESIGN
# The hand-off netlist over the kit's slow libraries and the set's own slice model
read_kit_liberty slow
read_liberty $::env(HANDOFF_SLICE_LIB)
read_verilog $::env(HANDOFF_NETLIST)
link_design $design
puts "reading $file"
read_sdc $file

# CLOCKS AND STRAPS
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
judge [expr {$clocks eq {cfg_clk core_clk tck}}] "clocks: $clocks"
set delays [llength [all_inputs]]
judge [expr {$delays > 0}] "inputs: $delays"

puts "checked $file: $failures failures"
exit [expr {$failures > 0}]
