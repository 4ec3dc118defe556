source flow/common/libraries.tcl
source flow/aec_slice/setup.tcl
source flow/common/layout.tcl
source flow/common/scan.tcl
source flow/common/clock.tcl
source flow/common/reports.tcl

set stage_dir $build_dir/cts
file mkdir $stage_dir

# DESIGN
load_stage_scenes $build_dir/place/$design.odb $timing_modes $timing_corners
set scenes [timing_scenes $timing_modes $timing_corners]
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# The platform prices clock wires at 51 ohm/um, while the tree runs on M5
set_wire_rc -clock -layer $clock_wire_layer

# PORT BUFFERS
set port_buffers [buffer_bare_ports $port_buffer $unbuffered_ports]
puts "cts: buffers on [llength $port_buffers] ports: $port_buffers"

# SRAM CLOCK PINS
# Left alone, the tree builder puts the SRAMs on a macro tree of their own,
# clocked well ahead of the registers. Hanging them on the register tree after
# the build does not serve here, because most registers sit behind clock gates
# and the ungated tree has no leaves near the SRAM pins. Each SRAM clock pin
# gets a buffer of its own instead, which the builder balances as a register.
set sram_clock_buffers [buffer_macro_clocks $macro_cells clk $sram_clock_buffer $macro_keepout]
foreach entry $sram_clock_buffers {
  set_dont_touch [get_cells [[lindex $entry 1] getName]]
}
detailed_placement

# TREE
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size
set bare_clock_nets [buffer_bare_clock_nets $clock_root_buffer]
puts "cts: [llength $bare_clock_nets] clock nets without a tree got a buffer"
estimate_parasitics -placement
repair_clock_nets
detailed_placement

# SCAN ENABLE
# scan_en reaches every scan flop, so it gets a buffer tree of its own
set_max_fanout $scan_enable_fanout [get_ports $scan_enable]
estimate_parasitics -placement
repair_design

# TIMING BEHIND THE TREE
set ::clock_tree_built 1
read_mode_constraints $timing_modes
estimate_parasitics -placement
report_timing_scenes $stage_dir/before_repair $scenes
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_sram_clocks $stage_dir/sram_clock.rpt $sram_clock_buffers [timing_scenes func $timing_corners]
report_clock_skew > $stage_dir/skew.rpt
report_placed $stage_dir $scan_chains
report_timing_scenes $stage_dir $scenes
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
