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
finish
