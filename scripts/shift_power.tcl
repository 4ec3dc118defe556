set check_name shift_power
source scripts/check_common.tcl

set corner [setting CORNER typical]
set report_dir [setting POWER_DIR build/checks/shift_power/$level]
file mkdir $report_dir

# LAYOUT, SHIFT MODE
set def_file [read_layout]
read_kit_liberty $corner
read_block_views $corner
set ::clock_tree_built 1
read_sdc [file dirname $sdc_file]/shift.sdc
set_propagated_clock [all_clocks]
read_spef [require_file parasitics [stage_file spef]]

# ACTIVITY
# In shift every scan cell takes its neighbour's bit each cycle. Random fill
# toggles a cell on half of the cycles; the worst pattern (0101...) on every
# cycle. The functional inputs are held by the tester.
set register_outputs [get_pins -of_objects [all_registers -cells] -filter "direction == output"]
set scan_inputs [get_ports scan_in*]
foreach activity {0.5 1.0} {
  set_power_activity -input -activity 0.0
  set_power_activity -input_ports $scan_inputs -activity $activity -duty 0.5
  set_power_activity -pins $register_outputs -activity $activity -duty 0.5
  report_power -format json > $report_dir/shift_$activity.json
}
puts "shift_power: $level at $corner, shift clock [get_property [get_clocks core_clk] period] ps, reports in $report_dir"

# DROP AT SHIFT POWER
# The slice at the worst pattern, fed over its M6 supply pins as sign-off
# feeds it, with the kit's resistances
if {$level eq "aec_slice"} {
  source scripts/kit_resistance.tcl
  set_pdnsim_net_voltage -net VDD -voltage 0.7
  set_pdnsim_net_voltage -net VSS -voltage 0
  set handle [open $report_dir/shift_drop.txt w]
  foreach net {VDD VSS} {
    analyze_power_grid -net $net -voltage_file $report_dir/shift_$net.voltage.csv
    set worst 0.0
    set lines [split [read [set csv [open $report_dir/shift_$net.voltage.csv]]] \n]
    close $csv
    foreach line [lrange $lines 1 end] {
      if {[llength [split $line ,]] != 6} {
        continue
      }
      set voltage [lindex [split $line ,] 5]
      set drop [expr {$net eq "VDD" ? 0.7 - $voltage : $voltage}]
      set worst [expr {max($worst, $drop)}]
    }
    puts $handle [format "%s %.4f" $net [expr {100.0 * $worst / 0.7}]]
    puts [format "NOTE drop: %s %.3f%% at shift power (%.2f mV)" $net [expr {100.0 * $worst / 0.7}] [expr {1e3 * $worst}]]
  }
  close $handle
}
finish
