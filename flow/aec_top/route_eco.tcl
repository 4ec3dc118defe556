source flow/common/libraries.tcl
source flow/aec_top/setup.tcl
source flow/common/layout.tcl
source flow/common/scan.tcl
source flow/common/clock.tcl
source flow/common/trunk.tcl
source flow/common/reports.tcl
source flow/common/eco.tcl
source flow/common/route.tcl

set stage_dir $build_dir/route
set scenes [load_routed_stage $stage_dir/$design.odb]
set_routing_rules

# PARASITICS
# The wires come extracted as sign-off extracts them. The router's own
# extraction read the trunk 80 ps early at the fast corner against it.
read_spef $stage_dir/$design.spef
report_timing_scenes $stage_dir/extracted $scenes

# WEST COLUMN LEAD
# As in the clock stage, but on extracted wires. The estimates there price
# the trunk some 100 ps faster at the slow corner than extraction does, and
# the lead grows by as much. The roots of the west tree, cfg_clk and tck get
# the same cells, so that the three stay together for shift.
set lead [west_column_lead]
set lead_cells [expr {max(0, int(round(($lead - $west_lead) / $delay_cell_ps)))}]
puts [format "route: west column %.1f ps ahead of the spine, %d delay cells at the roots" $lead $lead_cells]

# TAP MATCH
# The trunk's branches are routed alike but not identically, and the taps
# came up to 39 ps apart at the slow corner once extracted. The latest tap
# is first made faster by a faster flavor of the tap and then of the
# repeater before it, while that narrows the spread. The flavors share
# their footprint, so no wire moves.
set slices [slices_by_id $slice_master]
proc measure_taps {} {
  set arrivals {}
  for {set column 0} {$column < 4} {incr column} {
    dict set arrivals $column [clock_arrival [get_pins [[dict get $::slices $column] getName]/core_clk] func_slow]
  }
  return $arrivals
}

proc spread_of {arrivals} {
  return [expr {[tcl::mathfunc::max {*}[dict values $arrivals]] - [tcl::mathfunc::min {*}[dict values $arrivals]]}]
}

# A held cell takes another flavor only with the hold lifted for the swap
proc swap_flavor {inst master} {
  set cell [get_cells [$inst getName]]
  unset_dont_touch $cell
  $inst swapMaster [[ord::get_db] findMaster $master]
  set_dont_touch $cell
}

set tap_arrivals [measure_taps]
set swaps 0
while {[spread_of $tap_arrivals] > $tap_match_aim && $swaps < 8} {
  set latest [lindex [lsort -real -stride 2 -index 1 -decreasing $tap_arrivals] 0]
  set swapped ""
  foreach name [list clk_tap_$latest clk_trunk_column${latest}_1] {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set master [[$inst getMaster] getName]
    set faster [dict get {_R _L _L _SL _SL ""} [regsub {^.*(_[A-Z]+)$} $master {\1}]]
    if {$faster ne ""} {
      swap_flavor $inst [regsub {_[A-Z]+$} $master $faster]
      set swapped [list $inst $master]
      break
    }
  }
  if {$swapped eq ""} {
    break
  }
  set next [measure_taps]
  if {[spread_of $next] >= [spread_of $tap_arrivals]} {
    swap_flavor {*}$swapped
    break
  }
  set tap_arrivals $next
  incr swaps
}

# A spread that the flavors cannot close takes delay cells in front of the
# early taps. They come in steps of some 35 ps, so the counts, up to two a
# tap, are the ones that leave the taps least apart, and none where the
# taps already lie closer than a step would bring them.
set columns [dict keys $tap_arrivals]
set best_spread 1e9
set trims {}
for {set choice 0} {$choice < 81} {incr choice} {
  set counts {}
  set arrivals {}
  set code $choice
  foreach column $columns {
    set count [expr {$code % 3}]
    set code [expr {$code / 3}]
    lappend counts $count
    dict set arrivals $column [expr {[dict get $tap_arrivals $column] + $count * $tap_trim_ps}]
  }
  if {[spread_of $arrivals] < $best_spread - 0.5} {
    set best_spread [spread_of $arrivals]
    set trims {}
    foreach column $columns count $counts {
      if {$count > 0} {
        dict set trims $column $count
      }
    }
  }
}
puts [format "route: %d flavor swaps on the taps, spread %.1f ps, delay cells %s" $swaps \
  [spread_of $tap_arrivals] [dict values $trims]]

# ECO
# The stream port registers are brought near the mean again, and setup is
# repaired with a margin: the router's timer and sign-off pick different
# registers as the mean arrival for the port budgets, and sign-off's came
# 54 ps later. Hold misses from the west column into the first spine stage
# show only on extracted wires. The touched nets are routed again.
set places [start_eco]
if {$lead_cells > 0} {
  delay_west_roots clk_root_delay $lead_cells
}
dict for {column count} $trims {
  set tap [get_cells clk_tap_$column]
  unset_dont_touch $tap
  delay_pins [get_pins clk_tap_$column/A] clk_tap_delay_$column $count
  set_dont_touch $tap
}
set port_pins [port_register_pins core_clk $audio_inputs $audio_outputs]
set port_cells [delay_early_groups $port_pins [top_register_clock_pins core_clk] func_slow \
  $port_register_tolerance clk_port_delay]
puts "route: $port_cells delay cells in front of early port registers"
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
join_fenced_loads
legalize_around $places
fill_rows
unroute_touched $places
global_route -end_incremental
route_detailed $stage_dir/drc_eco.rpt
check_antennas -report_file $stage_dir/antenna_eco.rpt
write_layout $stage_dir
