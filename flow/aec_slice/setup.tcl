# DESIGN
set design aec_slice
set platform_dir [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set build_dir [setting AEC_SLICE_BUILD build/aec_slice]
set netlist [setting AEC_SLICE_NETLIST $build_dir/synth/aec_slice.v]
set sdc_file [setting AEC_SLICE_SDC constraints/aec_slice/func.sdc]
# The timing views carry the arcs of every mode (scan ports included)
set view_sdc_file constraints/aec_slice/view.sdc

# LIBRARIES
set vt_flavors {R L SL}
set macro_cells {fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeram7_256x32}
set hard_blocks {}
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
set tap_cell TAPCELL_ASAP7_75t_R
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICGx*DC*}

# FLOORPLAN
set die_aspect 3.0
set target_utilization 0.53
# Growth from the scan netlist to the routed one, hold buffers at the
# macros aside: about 5% in runs 03 and 06, which met timing at the slow corner
set repair_growth 0.06
# The macros want about 50 ps of hold on every input at every corner; runs 03
# and 06 placed about two buffers an input
set sram_hold_buffers 2
set hold_buffer_cell BUFx2_ASAP7_75t_R
set core_margin 1.08
set macro_keepout 2.0
# place_macro puts the SRAMs' M4 pins on track, a 48 nm step in y
set macro_y_grid 0.048
set coefficient_macro fakeram_256x128
set coefficient_channel 14.04
set centre_macros {fakeram_256x64 west fakeram7_128x64 east fakeram7_256x32 east}
set centre_channel 16.2
# Rows left between the macros and the spine edge for the port registers
set spine_strip 6.0
set tap_distance 25

# PINS
set pin_edge bottom
set pin_layer M5
set pin_spacing_tracks 4
set pin_groups {
  scan    {scan_in scan_en test_mode}
  bist    {bist_run bist_sel bist_done bist_fail}
  control {ctl_adapt ctl_mu_shift ctl_delta}
  reset   {core_rst_n slice_id}
  clock   {core_clk}
  samples {smp_valid smp_ref smp_band smp_chan smp_keep smp_data smp_mic_ready smp_ref_ready}
  results {res_req res_drop res_avail res_valid res_last res_data}
  status  {sts_busy sts_clear_done scan_out}
}

# POWER
set power_net VDD
set ground_net VSS
set power_pin_layer M6
set rail_width 0.018
set m5_straps {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3}
set m6_straps {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}

# SCAN
set scan_enable scan_en
set scan_chains 4
set scan_domains {core_clk}
set scan_swap {
  DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3
  DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3
}
set scan_band 5.0
set lockup_cell DLLx1_ASAP7_75t_R
set scan_balance 0.05

# PLACEMENT
set signal_layers M2-M6
set clock_layers M4-M6
set top_routing_layer M6
set place_density 0.60

# CLOCK
set clock_wire_layer M5
set clock_root_buffer BUFx12_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_cluster_size 20
set sram_clock_buffer BUFx8_ASAP7_75t_R
set scan_enable_fanout 24
set timing_modes {func shift}
set timing_corners {slow fast}
set port_buffer BUFx2_ASAP7_75t_R
# The clock and the test straps, which never switch within a mode, get no port buffer
set unbuffered_ports {core_clk scan_en test_mode}
# Flat timing at the top reads hold inside the slice a few ps worse
set hold_margin 10.0

# ROUTE
set bottom_routing_layer M2
set route_adjustment 0.25
# Detailed routing starts only within these misses on global routes (ps)
set route_setup_allowance 25.0
set route_hold_allowance 5.0
# Every flavor's fill, since a filler must match the implant of its neighbours
set fill_cells {}
foreach vt $vt_flavors {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}

# PICTURE
set picture_hidden_layers {M1 M2 M3 M4}
set picture_width 1600
