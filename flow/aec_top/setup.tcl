# DESIGN
set design aec_top
set platform_dir [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set build_dir [setting AEC_TOP_BUILD build/aec_top]
set netlist [setting AEC_TOP_NETLIST $build_dir/synth/aec_top.v]
set sdc_file [setting AEC_TOP_SDC constraints/aec_top/func.sdc]
set slice_views [setting AEC_SLICE_VIEWS build/aec_slice/views]

# LIBRARIES
set vt_flavors {R L SL}
set macro_cells {}
set hard_blocks [dict create aec_slice [dict create \
  lef $slice_views/aec_slice.lef \
  slow $slice_views/aec_slice_SS.lib \
  typical $slice_views/aec_slice_TT.lib \
  fast $slice_views/aec_slice_FF.lib]]
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
set tap_cell TAPCELL_ASAP7_75t_R
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICGx*DC*}

# FLOORPLAN
# Margins are whole rows and sites, so that both rows of slices sit on the
# row grid. With exact 3:1 slices the west column is w = 6s + 10e - 3c.
set die_aspect 6.0
set repair_growth 0.16
set edge_margin 2.16
# A spine of 14.04 um overflowed at global route where it leaves the first
# column: about 560 nets cross there against 655 horizontal tracks, before
# repair. At 21.06 um (78 rows) it has half as many tracks again, and the
# west column grows from 81.54 to 123.66 um.
set spine_height 21.06
set slice_channel 8.1
set slice_keepout 1.08
# place_macro puts the slices' M5 pins on track, a 48 nm step in x
set slice_x_grid 0.048
set plain_channel_limit 10.0
set slice_master aec_slice
set slice_count 8
set spine_unit_pattern {^u_spine_(?:east|west)(\d)$}
# Each stage's window spans a quarter of its slice's width. A wider window
# pushed the stage's unnamed logic against its west edge: at 0.6 the first
# global route overflowed there and setup fell from -121 ps to -868 ps.
set spine_fence_share 0.25
set spine_net_limit 16
set tap_distance 25

# PINS
set stream_layer M5
set side_layer M4
set pin_spacing_tracks 4
set stream_groups {
  mic_in  {mic_in_valid mic_in_ready mic_in_last mic_in_data}
  ref_in  {ref_in_valid ref_in_ready ref_in_last ref_in_data}
  ref_out {ref_out_valid ref_out_ready ref_out_last ref_out_data}
  mic_out {mic_out_valid mic_out_ready mic_out_last mic_out_data}
}
set spine_pins {core_clk}

# POWER
set power_net VDD
set ground_net VSS
set power_pin_layer M9
set rail_width 0.018
set m5_straps {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3}
set m6_straps {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}
# The sign-off drop check draws each slice's current from the middle of its
# M6 pins, which then carry it sideways to the nearest M7 straps, and M8
# carries it on to the bump columns. M7 is dense over the whole die, and M8
# and M9 are 2 um straps 1 um apart, the widest and closest that the kit's
# rules allow for long straps. No signal uses M8 or M9.
set m7_straps {-width 0.544 -spacing 0.16 -pitch 2.16 -offset 2.0}
set m8_straps {-width 2.0 -spacing 1.0 -pitch 6.0 -offset 4.0}
set m9_straps {-width 2.0 -spacing 1.2 -pitch 6.4 -offset 4.0}
# The stacked vias above M6 need wider cut pitches than the default arrays
set m6_m7_cut_pitch 0.078
set m7_m8_cut_pitch 0.078
set m8_m9_cut_pitch 0.114

# SCAN
set scan_enable scan_en
set scan_chains 4
set scan_domains {tck cfg_clk core_clk}
set scan_swap {
  DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3
  DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3
}
set scan_band 5.0
set lockup_cell DLLx1_ASAP7_75t_R
set scan_balance 0.05
set slice_chain_order {0 1 2 3 7 6 5 4}

# PLACEMENT
set signal_layers M2-M7
# The trunk and the upper levels of the trees keep to the two widest layers,
# so that every branch of the trunk is routed alike: on M4 to M7 the taps
# came 31 ps apart at the slow corner
set clock_layers M6-M7
set top_routing_layer M7
set place_density 0.60

# CLOCK
set timing_modes {func shift}
set timing_corners {slow fast}
set clock_wire_layer M5
set port_buffer BUFx2_ASAP7_75t_R
# The clocks and the test straps, which never switch within a mode, get no port buffer
set unbuffered_ports {core_clk cfg_clk tck scan_en test_mode}
# The trunk stays RVT like every other clock cell, and like the slice's own
# tree. In SLVT it reached the taps in 420 ps at the slow corner against
# 610 ps, but it sped up less at the fast corner than the RVT trees, and
# the west column's lead over the spine grew from 69 ps to 179 ps there.
set trunk_cell BUFx16f_ASAP7_75t_R
set trunk_tap_cell BUFx16f_ASAP7_75t_R
# Longest run of trunk between two repeaters. At 250 um the run to the
# centre node fell from four segments to three when the die narrowed by 19 um
# (run 12): a 250 um segment took 90 ps at the fast corner against 44 to
# 63 ps for 190 um, the placement estimate missed it, and the route stage
# met 90 ps hold misses into the first spine stage and buried it in hold
# buffers. At 200 um every segment stays under 200 um on both outlines.
set trunk_pitch 200.0
# Delay cells and their delay at the slow corner (ps), the stronger one for groups of registers
set delay_cell BUFx2_ASAP7_75t_R
set delay_cell_ps 23.0
set group_delay_cell BUFx4_ASAP7_75t_R
set group_delay_cell_ps 30.0
# A delay cell in front of a tap, where it drives the tap's large input, at the slow corner (ps)
set tap_trim_ps 35.0
# Spread of the taps at the slow corner below which they are left alone (ps)
set tap_match_aim 8.0
set clock_root_buffer BUFx12_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_cluster_size 20
set clock_max_skew 25.0
set audio_inputs {mic_in_valid mic_in_last mic_in_data ref_in_valid ref_in_last ref_in_data ref_out_ready mic_out_ready}
set audio_outputs {mic_in_ready ref_in_ready ref_out_valid ref_out_last ref_out_data mic_out_valid mic_out_last mic_out_data}
# The west column may launch this far ahead of the spine stages at the slow corner (ps)
set west_lead 100.0
# Port registers may sit this far from the mean arrival of the core_clk registers (ps)
set port_register_tolerance 20.0
# Leaf groups whose arrivals at the fast corner fall in one band keep their scan order (ps)
set scan_order_band 20.0
set scan_enable_fanout 24
set hold_margin 5.0

# ROUTE
set bottom_routing_layer M2
# At the slice's 0.25 the first global route overflowed along the spine
set route_adjustment 0.10
# Detailed routing starts only within these misses on global routes (ps)
set route_setup_allowance 25.0
set route_hold_allowance 5.0
# Setup slack that the ECO on extracted wires aims at (ps)
set route_setup_margin 50.0
# Every flavor's fill, since a filler must match the implant of its neighbours
set fill_cells {}
foreach vt $vt_flavors {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}

# EXTRACTION
# The technology LEF gives the cuts no resistance. Sign-off sets the
# platform's values per cut (ohm) before it extracts, and so does the flow.
set cut_resistance {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
# The platform gives M8 and M9 no resistance; these are the extraction rules' values
set upper_layer_resistance {M8 8.4e-3 M9 8.9e-3}

# PICTURE
set picture_hidden_layers {M1 M2 M3 M8 M9}
set picture_width 3200
