source flow/common/libraries.tcl
source flow/aec_top/setup.tcl
source flow/common/layout.tcl
source flow/common/scan.tcl
source flow/common/clock.tcl
source flow/common/trunk.tcl
source flow/common/reports.tcl
source flow/common/route.tcl

set stage_dir $build_dir/final
set scenes [load_routed_stage $stage_dir/$design.odb]

# PARASITICS
# ASAP7 has one set of extraction rules, so every scene reads the same file
read_spef $stage_dir/$design.spef

# REPORTS
report_timing_scenes $stage_dir $scenes
set lines [cell_figure_lines]
foreach scene $scenes {
  lappend lines [format "%-11s setup_wns_ps %.1f  hold_wns_ps %.1f" $scene [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  report_clock_skew -scenes $scene > $stage_dir/skew_$scene.rpt
}
lappend lines {*}[scan_chain_lines $scan_chains]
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
