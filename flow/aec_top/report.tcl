source flow/common/libraries.tcl
source flow/aec_top/setup.tcl
source flow/common/layout.tcl
source flow/common/scan.tcl
source flow/common/clock.tcl
source flow/common/trunk.tcl
source flow/common/reports.tcl

set stage_dir $build_dir/final

# DESIGN
set ::clock_tree_built 1
load_stage_scenes $stage_dir/$design.odb $timing_modes $timing_corners
set scenes [timing_scenes $timing_modes $timing_corners]
source $platform_dir/setRC.tcl

# PARASITICS
# ASAP7 has one set of extraction rules, so every scene reads the same file
read_spef $stage_dir/$design.spef

# REPORTS
# Hold buffers are the repair's cells named hold<N>
report_timing_scenes $stage_dir $scenes
set cells [logic_cells]
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set slvt 0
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
set lines {}
lappend lines [format "cells               %d" [llength $cells]]
lappend lines [format "cell_area_um2       %.1f" $cell_area]
lappend lines [format "utilization_pct     %.2f" [expr {100.0 * ($cell_area + [dict get $areas taps] + [dict get $areas blocks]) / [core_area_um2]}]]
lappend lines [format "hold_buffers        %d" $hold_count]
lappend lines [format "hold_area_um2       %.1f" $hold_area]
lappend lines [format "hold_area_pct       %.2f" [expr {100.0 * $hold_area / $cell_area}]]
lappend lines [format "slvt_share_pct      %.2f" [expr {100.0 * $slvt / [llength $cells]}]]
foreach scene $scenes {
  lappend lines [format "%-11s setup_wns_ps %.1f  hold_wns_ps %.1f" $scene [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  report_clock_skew -scenes $scene > $stage_dir/skew_$scene.rpt
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend lines [format "scan_chain_%d        %d" $chain [scan_chain_length "scan_in\[$chain\]"]]
}
write_report $stage_dir/final.rpt $lines
report_cell_usage -verbose > $stage_dir/cell_usage.rpt

# CLOCK PLAN
# Taps, spine stages against the slices' registers, the west column and the
# stream port registers, at each corner on extracted wires
set block [ord::get_db_block]
set slices [slices_by_id $slice_master]
set core_pins [top_register_clock_pins core_clk]
set spine_pins {}
set west_pins {}
foreach pin $core_pins {
  if {[regexp $spine_unit_pattern [lindex [split [get_full_name [get_cells -of_objects $pin]] .] 0]]} {
    lappend spine_pins $pin
  } else {
    lappend west_pins $pin
  }
}
set port_pins [port_register_pins core_clk $audio_inputs $audio_outputs]
set lines {}
foreach corner $timing_corners {
  set scene func_$corner
  set taps {}
  set slice_registers {}
  dict for {id inst} $slices {
    set pin [get_pins [$inst getName]/core_clk]
    set arrival [clock_arrival $pin $scene]
    lappend taps $arrival
    set latency [block_clock_latency [dict get $hard_blocks aec_slice $corner] core_clk [get_property $pin slew_max_rise]]
    lappend slice_registers [expr {$arrival + $latency}]
  }
  set mean [mean_pin_arrival $core_pins $scene]
  lappend lines [format "%-5s slice clock pins  %.1f to %.1f ps, spread %.1f ps" $corner \
    [tcl::mathfunc::min {*}$taps] [tcl::mathfunc::max {*}$taps] \
    [expr {[tcl::mathfunc::max {*}$taps] - [tcl::mathfunc::min {*}$taps]}]]
  lappend lines [format "%-5s slice registers   %.1f ps (pin and the model's own tree)" $corner [mean_of $slice_registers]]
  lappend lines [format "%-5s spine stages      %.1f ps" $corner [mean_pin_arrival $spine_pins $scene]]
  lappend lines [format "%-5s west column       %.1f ps" $corner [mean_pin_arrival $west_pins $scene]]
  lappend lines [format "%-5s port registers    %.1f ps, mean of all core_clk registers %.1f ps" $corner \
    [mean_pin_arrival $port_pins $scene] $mean]
  foreach clock {cfg_clk tck} {
    lappend lines [format "%-5s %-17s %.1f ps" $corner $clock [mean_pin_arrival [top_register_clock_pins $clock] $scene]]
  }
}
write_report $stage_dir/clock_plan.rpt $lines
