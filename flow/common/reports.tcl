proc write_report {file lines} {
  set handle [open $file w]
  puts $handle [join $lines \n]
  close $handle
  puts [join $lines \n]
}

proc core_area_um2 {} {
  set core [[ord::get_db_block] getCoreArea]
  return [expr {[microns [$core dx]] * [microns [$core dy]]}]
}

proc report_floorplan {stage_dir} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set areas [area_by_kind]
  set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas blocks]}]
  set lines {}
  lappend lines [format "die_um              %.3f x %.3f" [microns [$die dx]] [microns [$die dy]]]
  lappend lines [format "core_um             %.3f x %.3f" [microns [$core dx]] [microns [$core dy]]]
  lappend lines [format "cell_area_um2       %.1f" [dict get $areas cells]]
  lappend lines [format "tap_area_um2        %.1f" [dict get $areas taps]]
  lappend lines [format "macro_area_um2      %.1f" [dict get $areas blocks]]
  lappend lines [format "utilization_pct     %.1f" [expr {100.0 * $used / [core_area_um2]}]]
  lappend lines [format "instances           %d" [llength [$block getInsts]]]
  write_report $stage_dir/floorplan.rpt $lines
}

proc count_masters {pattern} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

proc report_placed {stage_dir chains} {
  set block [ord::get_db_block]
  set areas [area_by_kind]
  set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas blocks]}]
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP ENDCAP}} {
      incr cells
      if {[string match *_SL [$master getName]]} {
        incr slvt
      }
    }
  }
  set core [$block getCoreArea]
  set lines {}
  lappend lines [format "core_um             %.3f x %.3f" [microns [$core dx]] [microns [$core dy]]]
  lappend lines [format "cells               %d" $cells]
  lappend lines [format "registers           %d" [llength [all_registers -edge_triggered -cells]]]
  lappend lines [format "scan_flops          %d" [count_masters SDF*]]
  lappend lines [format "lockup_latches      %d" [count_masters DLL*]]
  lappend lines [format "clock_gates         %d" [count_masters ICG*]]
  lappend lines [format "macros              %d" [count_masters fakeram*]]
  lappend lines [format "cell_area_um2       %.1f" [dict get $areas cells]]
  lappend lines [format "tap_area_um2        %.1f" [dict get $areas taps]]
  lappend lines [format "macro_area_um2      %.1f" [dict get $areas blocks]]
  lappend lines [format "utilization_pct     %.2f" [expr {100.0 * $used / [core_area_um2]}]]
  lappend lines [format "slvt_share_pct      %.1f" [expr {100.0 * $slvt / $cells}]]
  lappend lines [format "setup_wns_ps        %.1f" [worst_slack -max]]
  lappend lines [format "setup_tns_ps        %.1f" [total_negative_slack -max]]
  for {set chain 0} {$chain < $chains} {incr chain} {
    lappend lines [format "scan_chain_%d        %d" $chain [scan_chain_length "scan_in\[$chain\]"]]
  }
  write_report $stage_dir/place.rpt $lines
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $stage_dir/setup_paths.rpt
  report_cell_usage -verbose > $stage_dir/cell_usage.rpt
}

# An unconstrained endpoint or an unconnected supply stops the flow. The scan
# chain is left out: the functional constraints cut the flops' scan inputs,
# the hard blocks' scan inputs and the scan outputs, and the shift mode's
# constraints time them.
proc check_placed_design {stage_dir power_net ground_net} {
  check_setup -unconstrained_endpoints -verbose > $stage_dir/unconstrained.rpt
  set handle [open $stage_dir/unconstrained.rpt]
  set unconstrained {}
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s+(\S+)$} $line -> pin]
        && ![string match */SI $pin] && ![string match {*/scan_in\[*\]} $pin] && ![string match {scan_out\[*\]} $pin]} {
      lappend unconstrained $pin
    }
  }
  close $handle
  if {[llength $unconstrained] > 0} {
    error "place: unconstrained endpoints [lrange $unconstrained 0 9]"
  }
  set loose 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "place: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
        incr loose
      }
    }
  }
  if {$loose > 0} {
    error "place: $loose supply pins unconnected"
  }
  check_power_grid -net $power_net
  check_power_grid -net $ground_net
}

# TIMING BY SCENE

proc report_timing_scenes {stage_dir scenes} {
  file mkdir $stage_dir
  set lines {}
  foreach scene $scenes {
    lappend lines [format "%-11s setup_wns_ps %8.1f  setup_tns_ps %10.1f  hold_wns_ps %8.1f  hold_tns_ps %10.1f" $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    report_checks -path_delay max -scenes $scene -group_path_count 10 -format full_clock_expanded \
      -fields {capacitance slew fanout} > $stage_dir/setup_$scene.rpt
    report_checks -path_delay min -scenes $scene -group_path_count 10 -format full_clock_expanded \
      -fields {capacitance slew fanout} > $stage_dir/hold_$scene.rpt
  }
  write_report $stage_dir/timing.rpt $lines
}

proc report_sram_clocks {file buffers scenes} {
  set lines {}
  foreach scene $scenes {
    set arrivals [register_clock_arrivals $scene]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    lappend lines [format "%-11s registers %d, clock arrival %.1f to %.1f ps, mean %.1f ps" $scene \
      [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean]
    foreach entry $buffers {
      set macro [lindex $entry 0]
      set arrival [pin_clock_arrival [get_pins [$macro getName]/clk] $scene]
      lappend lines [format "%-11s %-16s clock arrival %7.1f ps, %+6.1f from the mean" \
        $scene [$macro getName] $arrival [expr {$arrival - $mean}]]
    }
  }
  write_report $file $lines
}

# ROUTED FIGURES

# Cells in rows that carry logic: no fill, decap, taps or macros
proc logic_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend cells $inst
    }
  }
  return $cells
}

# Hold buffers are the repair's cells named hold<N>
proc cell_figure_lines {} {
  set cell_area 0.0
  set hold_area 0.0
  set hold_count 0
  set slvt 0
  set cells [logic_cells]
  foreach inst $cells {
    set area [master_area [$inst getMaster]]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
      incr hold_count
    }
    if {[string match *_SL [[$inst getMaster] getName]]} {
      incr slvt
    }
  }
  set areas [area_by_kind]
  set utilization [expr {100.0 * ($cell_area + [dict get $areas taps] + [dict get $areas blocks]) / [core_area_um2]}]
  set lines {}
  lappend lines [format "cells               %d" [llength $cells]]
  lappend lines [format "cell_area_um2       %.1f" $cell_area]
  lappend lines [format "utilization_pct     %.2f" $utilization]
  lappend lines [format "hold_buffers        %d" $hold_count]
  lappend lines [format "hold_area_um2       %.1f" $hold_area]
  lappend lines [format "hold_area_pct       %.2f" [expr {100.0 * $hold_area / $cell_area}]]
  lappend lines [format "slvt_cells          %d" $slvt]
  lappend lines [format "slvt_share_pct      %.2f" [expr {100.0 * $slvt / [llength $cells]}]]
  return $lines
}

proc scan_chain_lines {chains} {
  set lines {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    lappend lines [format "scan_chain_%d        %d" $chain [scan_chain_length "scan_in\[$chain\]"]]
  }
  return $lines
}

proc report_routed {stage_dir chains scenes clock_scenes} {
  set lines [cell_figure_lines]
  foreach scene $clock_scenes {
    set arrivals [register_clock_arrivals $scene]
    set least [tcl::mathfunc::min {*}$arrivals]
    set most [tcl::mathfunc::max {*}$arrivals]
    lappend lines [format "%-11s clock_latency_ps  %.1f to %.1f, mean %.1f" $scene $least $most \
      [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
    lappend lines [format "%-11s clock_skew_ps     %.1f" $scene [expr {$most - $least}]]
    report_clock_skew -scenes $scene > $stage_dir/skew_$scene.rpt
    report_clock_latency -scenes $scene > $stage_dir/latency_$scene.rpt
  }
  foreach scene $scenes {
    lappend lines [format "%-11s setup_wns_ps      %.1f" $scene [worst_slack -max -scene $scene]]
    lappend lines [format "%-11s setup_tns_ps      %.1f" $scene [total_negative_slack -max -scene $scene]]
    lappend lines [format "%-11s hold_wns_ps       %.1f" $scene [worst_slack -min -scene $scene]]
    lappend lines [format "%-11s hold_tns_ps       %.1f" $scene [total_negative_slack -min -scene $scene]]
  }
  lappend lines {*}[scan_chain_lines $chains]
  write_report $stage_dir/final.rpt $lines
  report_cell_usage -verbose > $stage_dir/cell_usage.rpt
}
