source flow/common/libraries.tcl
source flow/aec_top/setup.tcl
source flow/common/layout.tcl
source flow/common/scan.tcl
source flow/common/clock.tcl
source flow/common/trunk.tcl
source flow/common/reports.tcl
source flow/common/route.tcl

set stage_dir $build_dir/route
file mkdir $stage_dir

set scenes [load_routed_stage $build_dir/cts/$design.odb]
set_routing_rules
route_global $stage_dir $scenes

# WEST COLUMN LEAD ON GLOBAL ROUTES
# The clock stage sets the west column's lead on placement estimates, which
# price the trunk faster than routed wires do: in run 11 the lead was 96 ps
# there and 251 ps on extracted wires. On the global routes of run 12's first
# top every path into the first spine stage then missed hold by up to 90 ps
# at the fast corner, and hold repair filled the stage with 556 buffers,
# which routing could not close. Delay cells at the roots bring the lead
# back to its aim before repair, as the ECO stage does again on extracted
# wires.
set lead [west_column_lead]
set lead_cells [expr {max(0, int(round(($lead - $west_lead) / $delay_cell_ps)))}]
puts [format "route: west column %.1f ps ahead of the spine on global routes, %d delay cells at the roots" \
  $lead $lead_cells]
if {$lead_cells > 0} {
  global_route -start_incremental
  delay_west_roots clk_route_delay $lead_cells
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  puts [format "route: west column %.1f ps ahead after" [west_column_lead]]
  report_timing_scenes $stage_dir/lead $scenes
}

repair_global_routes $stage_dir $scenes

fill_rows
check_placement -verbose

route_detailed $stage_dir/drc.rpt
check_antennas -report_file $stage_dir/antenna.rpt
write_layout $stage_dir
