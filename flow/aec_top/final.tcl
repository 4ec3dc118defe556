source flow/common/libraries.tcl
source flow/aec_top/setup.tcl
source flow/common/layout.tcl
source flow/common/route.tcl

set stage_dir $build_dir/final
file mkdir $stage_dir

load_routed_stage $build_dir/route/$design.odb
foreach {layer resistance} $upper_layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}
check_final_layout

# OUTPUTS
# Sign-off extracts the wires again from the DEF, and so does the flow
write_layout $stage_dir
write_verilog $stage_dir/$design.v
