# CLOCK
set core_period [dict get {func 1250 capture 1250 bist 1250 shift 10000 view 1250} $timing_mode]
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM Liberty views are typical only, so their arcs take twice the derate
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_128x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# TEST STRAPS
# The tester holds scan_en and test_mode for the whole of each mode
# (the timing views leave them free, so that they carry the arcs of every mode)
if {$timing_mode ne "view"} {
  set_case_analysis [expr {$timing_mode eq "shift"}] [get_ports scan_en]
  set_case_analysis [expr {$timing_mode in {shift capture}}] [get_ports test_mode]
}

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# SPINE PORTS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set spine_budget [expr {0.6 * $core_period}]
set spine_inputs [get_ports -filter "direction == input" {core_rst_n slice_id* smp_* res_* ctl_* bist_*}]
set spine_outputs [get_ports -filter "direction == output" {smp_* res_* sts_* bist_*}]
set_input_delay {*}$outside -max $spine_budget $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs
set_output_delay {*}$outside -max $spine_budget $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

# SCAN PORTS
# The scan output leaves through a lockup latch at the falling edge, so under half the period lies outside
set scan_budget [expr {0.4 * $core_period}]
set_input_delay {*}$outside -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# MODE EXCEPTIONS
if {$timing_mode eq "shift"} {
  # In shift every register loads its scan input, so the top holds the spine inputs and ignores the spine outputs
  set_false_path -from $spine_inputs
  set_false_path -to $spine_outputs
} elseif {$timing_mode ne "view"} {
  # Scan data moves only in shift, so the chain ends carry nothing in the other modes
  set_false_path -from [get_ports scan_in*]
  set_false_path -to [get_ports scan_out*]
}
