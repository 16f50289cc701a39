name,figure,value
ldpc_slice,bench_frame_end_latency_cycles,656
ldpc_slice,bench_freeze_latency_cycles,663
ldpc_slice,bench_lanes,64
ldpc_slice,bench_latency_cycles,668
ldpc_slice,bench_rates_latency_cycles,683
ldpc_slice,bench_reduced_rate_latency_cycles,738
ldpc_slice,bench_step_cycles,64
ldpc_slice,bench_virus_end_ns,2760
ldpc_slice,bench_virus_start_ns,991
ldpc_slice,cell_area_um2,2401.15
ldpc_slice,core_area_um2,129555
ldpc_slice,die_area_um2,132693
ldpc_slice,excepted_endpoints,476
ldpc_slice,exceptions,20
ldpc_slice,hold_slack_ns,0.01264
ldpc_slice,max_delays_ns,0.941
ldpc_slice,period_ns,0.941
ldpc_slice,power_mw,193.126
ldpc_slice,setup_slack_ns,0.074594
ldpc_slice,step_lane_cycles,4096
ldpc_slice,synth_cells,11922
ldpc_slice,timed_endpoints,13016
ldpc_slice,wire_length_um,198352
ldpc_window,bench_frame_end_latency_cycles,656
ldpc_window,bench_freeze_latency_cycles,663
ldpc_window,bench_lanes,64
ldpc_window,bench_latency_cycles,668
ldpc_window,bench_rates_latency_cycles,683
ldpc_window,bench_reduced_rate_latency_cycles,738
ldpc_window,bench_step_cycles,64
ldpc_window,bench_virus_end_ns,2760
ldpc_window,bench_virus_start_ns,991
ldpc_window,cell_area_um2,7332.59
ldpc_window,core_area_um2,15454.3
ldpc_window,die_area_um2,16842.8
ldpc_window,excepted_endpoints,0
ldpc_window,exceptions,4
ldpc_window,hold_slack_ns,0.001519
ldpc_window,period_ns,0.941
ldpc_window,power_mw,41.8237
ldpc_window,setup_slack_ns,0.062044
ldpc_window,synth_cells,40214
ldpc_window,timed_endpoints,40872
ldpc_window,wire_length_um,347612
