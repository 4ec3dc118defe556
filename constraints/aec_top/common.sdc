# CLOCKS
# In shift the tester drives all three clocks in phase at 10 ns
if {$timing_mode eq "shift"} {
  set core_period 10000
  set cfg_period 10000
  set tck_period 10000
} else {
  set core_period 1250
  set cfg_period 10000
  set tck_period 20000
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
create_clock -name tck -period $tck_period [get_ports tck]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST STRAPS
# The tester holds scan_en and test_mode for the whole of each mode
set_case_analysis [expr {$timing_mode eq "shift"}] [get_ports scan_en]
set_case_analysis [expr {$timing_mode in {shift capture}}] [get_ports test_mode]

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
source /opt/signoff/sdc.tcl

# AUDIO STREAMS
set outside [at_mean_arrival core_clk]
set stream_inputs [get_ports {mic_in_valid mic_in_last mic_in_data* ref_in_valid ref_in_last ref_in_data* ref_out_ready mic_out_ready}]
set stream_outputs [get_ports {mic_in_ready ref_in_ready ref_out_valid ref_out_last ref_out_data* mic_out_valid mic_out_last mic_out_data*}]
set_input_delay {*}$outside -max 500 $stream_inputs
set_input_delay {*}$outside -min 0 $stream_inputs
set_output_delay {*}$outside -max 560 $stream_outputs
set_output_delay {*}$outside -min 0 $stream_outputs

# SCAN OUTPUTS
# Each chain ends in slice 4's lockup latch on core_clk
set_output_delay {*}$outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# REGISTER PORT
set outside [at_mean_arrival cfg_clk]
set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$outside -max 4000 $register_inputs
set_input_delay {*}$outside -min 0 $register_inputs
set_output_delay {*}$outside -max 4000 $register_outputs
set_output_delay {*}$outside -min 0 $register_outputs

# TAP
set outside [at_mean_arrival tck]
set_input_delay {*}$outside -max 8000 [get_ports {tms tdi}]
set_input_delay {*}$outside -min 0 [get_ports {tms tdi}]
set_output_delay {*}$outside -max 8000 [get_ports tdo]
set_output_delay {*}$outside -min 0 [get_ports tdo]

# SCAN INPUTS
# Each chain starts with the TAP's tck registers, so the inputs count from tck and their cut outside shift crosses no clock
set_input_delay {*}$outside -max 4000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]

# ASYNCHRONOUS RESETS
# Each reset pin is asynchronous to every clock. It is bounded by one period of the clock that it resets, and its hold and
# removal checks are dropped because the release passes through aec_reset_sync, or for trst_n happens with tms high.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks core_clk]
set_max_delay $cfg_period -ignore_clock_latency -from [get_ports cfg_rst_n] -to [get_clocks cfg_clk]
set_max_delay $tck_period -ignore_clock_latency -from [get_ports trst_n] -to [get_clocks tck]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n trst_n}]

# MODE EXCEPTIONS
if {$timing_mode eq "shift"} {
  # In shift every register loads its scan input, so the tester holds the functional inputs and masks the functional outputs
  set_false_path -from [concat $stream_inputs $register_inputs [get_ports {tms tdi}]]
  set_false_path -to [concat $stream_outputs $register_outputs [get_ports tdo]]
} else {
  # Scan data moves only in shift, so the chain ends carry nothing in the other modes
  set_false_path -from [get_ports scan_in*]
  set_false_path -to [get_ports scan_out*]
  # The slices' timing views carry their scan ports' arcs for shift, which carry nothing here either
  set_false_path -through [get_pins u_slice*/scan_in*]
  set_false_path -through [get_pins u_slice*/scan_out*]

  # CLOCK CROSSINGS
  # Every crossing goes through aec_sync or a handshake built on it. The data of a crossing must settle within one period of the
  # capturing clock, so that it is stable when the synchronized control lets it in. Hold is not checked across unrelated clocks.
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks {cfg_clk tck}] -to [get_clocks core_clk]
  set_max_delay $cfg_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
  set_max_delay $tck_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tck]
  set_false_path -hold -from [get_clocks {cfg_clk tck}] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks {cfg_clk tck}]
}
