name,figure,value
aec_slice,bench_frame_cycles,16168
aec_slice,bench_frame_latency_cycles,19344
aec_slice,cell_area_um2,6673.12
aec_slice,core_area_um2,31357.5
aec_slice,die_area_um2,32248.6
aec_slice,excepted_endpoints,158
aec_slice,exceptions,6
aec_slice,hold_slack_ns,0.008561
aec_slice,period_ns,1.25
aec_slice,power_mw,40.2379
aec_slice,setup_slack_ns,0.043443
aec_slice,synth_cells,35643
aec_slice,timed_endpoints,71837
aec_slice,wire_length_um,357507
aec_top,bench_frame_cycles,16168
aec_top,bench_frame_latency_cycles,19344
aec_top,cell_area_um2,5549.89
aec_top,core_area_um2,317988
aec_top,die_area_um2,325007
aec_top,excepted_endpoints,8771
aec_top,exceptions,17
aec_top,hold_slack_ns,0.007366
aec_top,max_delays_ns,31.25
aec_top,period_ns,1.25
aec_top,power_mw,326.593
aec_top,setup_slack_ns,0.024065
aec_top,synth_cells,15897
aec_top,timed_endpoints,56876
aec_top,wire_length_um,476484
aec_top_eco,bench_frame_cycles,16168
aec_top_eco,bench_frame_latency_cycles,19344
aec_top_eco,cell_area_um2,5551.51
aec_top_eco,core_area_um2,317988
aec_top_eco,die_area_um2,325007
aec_top_eco,excepted_endpoints,8783
aec_top_eco,exceptions,17
aec_top_eco,hold_slack_ns,0.007366
aec_top_eco,max_delays_ns,31.25
aec_top_eco,period_ns,1.25
aec_top_eco,power_mw,326.597
aec_top_eco,setup_slack_ns,0.024188
aec_top_eco,synth_cells,15887
aec_top_eco,timed_endpoints,56892
aec_top_eco,wire_length_um,476601
