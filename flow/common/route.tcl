# DESIGN
proc load_routed_stage {db_file} {
  global timing_modes timing_corners platform_dir
  set ::clock_tree_built 1
  load_stage_scenes $db_file $timing_modes $timing_corners
  set scenes [timing_scenes $timing_modes $timing_corners]
  source $platform_dir/setRC.tcl
  return $scenes
}

proc set_routing_rules {} {
  global dont_use signal_layers clock_layers
  set_dont_use $dont_use
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# GLOBAL ROUTE
# No -allow_congestion: an overflow stops the stage before detailed routing
proc route_global {stage_dir scenes} {
  global signal_layers route_adjustment
  set_global_routing_layer_adjustment $signal_layers $route_adjustment
  global_route -congestion_report_file $stage_dir/congestion.rpt
  estimate_parasitics -global_routing
  report_timing_scenes $stage_dir/global_route $scenes
}

# REPAIR ON GLOBAL ROUTES
# A miss is cheaper to mend on global routes, so detailed routing starts only
# on a layout that is close to closing
proc repair_global_routes {stage_dir scenes} {
  global hold_margin scan_chains route_setup_allowance route_hold_allowance
  global_route -start_incremental
  repair_design
  repair_timing -setup
  repair_timing -hold -hold_margin $hold_margin
  join_fenced_loads
  detailed_placement
  global_route -end_incremental -congestion_report_file $stage_dir/congestion_repaired.rpt
  estimate_parasitics -global_routing
  report_timing_scenes $stage_dir/repaired $scenes
  report_placed $stage_dir $scan_chains

  set setup_wns [worst_slack -max]
  set hold_wns [worst_slack -min]
  if {$setup_wns < -$route_setup_allowance || $hold_wns < -$route_hold_allowance} {
    error "route: setup $setup_wns ps, hold $hold_wns ps on global routes, too far from closing to route"
  }
}

# FILL
# Decap cells carry M1 shapes, so the fill goes in before the wires
proc fill_rows {} {
  filler_placement $::fill_cells
  global_connect
}

# DETAILED ROUTE
proc route_detailed {drc_report} {
  global bottom_routing_layer top_routing_layer
  detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_routing_layer \
    -top_routing_layer $top_routing_layer -verbose 1
}

# OUTPUTS
proc write_layout {stage_dir} {
  global design
  write_db $stage_dir/$design.odb
  write_def $stage_dir/$design.def
}

# FINAL CHECKS
proc check_final_layout {} {
  global power_net ground_net
  global_connect
  check_placement -verbose
  check_power_grid -net $power_net
  check_power_grid -net $ground_net
}
