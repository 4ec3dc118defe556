name,figure,value
aec_slice,bench_frame_cycles,16168
aec_slice,bench_frame_latency_cycles,19344
aec_slice,cell_area_um2,7059.07
aec_slice,core_area_um2,32359.1
aec_slice,die_area_um2,33264.3
aec_slice,excepted_endpoints,158
aec_slice,exceptions,6
aec_slice,hold_slack_ns,0.0059
aec_slice,period_ns,1.25
aec_slice,power_mw,41.1619
aec_slice,setup_slack_ns,0.034389
aec_slice,synth_cells,40805
aec_slice,timed_endpoints,71333
aec_slice,wire_length_um,383800
aec_top,bench_frame_cycles,16168
aec_top,bench_frame_latency_cycles,19344
aec_top,cell_area_um2,5354.87
aec_top,core_area_um2,327002
aec_top,die_area_um2,334119
aec_top,excepted_endpoints,8771
aec_top,exceptions,17
aec_top,hold_slack_ns,0.008105
aec_top,max_delays_ns,31.25
aec_top,period_ns,1.25
aec_top,power_mw,334.103
aec_top,setup_slack_ns,0.018588
aec_top,synth_cells,15897
aec_top,timed_endpoints,56876
aec_top,wire_length_um,466421
