source flow/common/libraries.tcl
source flow/aec_top/setup.tcl
source flow/common/layout.tcl

set stage_dir $build_dir/final
file mkdir $stage_dir

# DESIGN
set ::clock_tree_built 1
load_stage_scenes $build_dir/route/$design.odb $timing_modes $timing_corners
source $platform_dir/setRC.tcl
foreach {layer resistance} $upper_layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}

# CHECKS
global_connect
check_placement -verbose
check_power_grid -net $power_net
check_power_grid -net $ground_net

# OUTPUTS
# Sign-off extracts the wires again from the DEF, and so does the flow
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
write_verilog $stage_dir/$design.v
