source flow/common/libraries.tcl
source flow/aec_top/setup.tcl
source flow/common/layout.tcl
source flow/common/scan.tcl
source flow/common/reports.tcl

set stage_dir $build_dir/route
file mkdir $stage_dir

# DESIGN
set ::clock_tree_built 1
load_stage_scenes $build_dir/cts/$design.odb $timing_modes $timing_corners
set scenes [timing_scenes $timing_modes $timing_corners]
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL ROUTE
# No -allow_congestion: an overflow stops the stage before detailed routing
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $stage_dir/congestion.rpt
estimate_parasitics -global_routing
report_timing_scenes $stage_dir/global_route $scenes

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/congestion_repaired.rpt
estimate_parasitics -global_routing
report_timing_scenes $stage_dir/repaired $scenes
report_placed $stage_dir $scan_chains

# A miss is cheaper to mend on global routes, so detailed routing starts only
# on a layout that is close to closing
set setup_wns [worst_slack -max]
set hold_wns [worst_slack -min]
if {$setup_wns < -$route_setup_allowance || $hold_wns < -$route_hold_allowance} {
  error "route: setup $setup_wns ps, hold $hold_wns ps on global routes, too far from closing to route"
}

# FILL
# Decap cells carry M1 shapes, so the fill goes in before the wires
filler_placement $fill_cells
global_connect
check_placement -verbose

# DETAILED ROUTE
detailed_route -output_drc $stage_dir/drc.rpt -bottom_routing_layer $bottom_routing_layer \
  -top_routing_layer $top_routing_layer -verbose 1
check_antennas -report_file $stage_dir/antenna.rpt

# OUTPUTS
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
