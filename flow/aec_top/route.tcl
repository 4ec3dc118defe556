source flow/common/libraries.tcl
source flow/aec_top/setup.tcl
source flow/common/layout.tcl
source flow/common/scan.tcl
source flow/common/reports.tcl
source flow/common/route.tcl

set stage_dir $build_dir/route
file mkdir $stage_dir

set scenes [load_routed_stage $build_dir/cts/$design.odb]
set_routing_rules
route_global $stage_dir $scenes
repair_global_routes $stage_dir $scenes

fill_rows
check_placement -verbose

route_detailed $stage_dir/drc.rpt
check_antennas -report_file $stage_dir/antenna.rpt
write_layout $stage_dir
