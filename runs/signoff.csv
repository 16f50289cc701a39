name,figure,value
ldpc_slice,bench_lanes,64
ldpc_slice,bench_latency_cycles,648
ldpc_slice,bench_reduced_rate_latency_cycles,735
ldpc_slice,bench_step_cycles,64
ldpc_slice,bench_virus_end_ns,2750
ldpc_slice,bench_virus_start_ns,931
ldpc_slice,cell_area_um2,2270.76
ldpc_slice,core_area_um2,129555
ldpc_slice,die_area_um2,132693
ldpc_slice,excepted_endpoints,476
ldpc_slice,exceptions,20
ldpc_slice,hold_slack_ns,0.010659
ldpc_slice,max_delays_ns,0.941
ldpc_slice,period_ns,0.941
ldpc_slice,power_mw,193.925
ldpc_slice,setup_slack_ns,0.071489
ldpc_slice,step_lane_cycles,4096
ldpc_slice,synth_cells,10551
ldpc_slice,timed_endpoints,12380
ldpc_slice,wire_length_um,208108
ldpc_window,bench_lanes,64
ldpc_window,bench_latency_cycles,648
ldpc_window,bench_reduced_rate_latency_cycles,735
ldpc_window,bench_step_cycles,64
ldpc_window,bench_virus_end_ns,2750
ldpc_window,bench_virus_start_ns,931
ldpc_window,cell_area_um2,7368.21
ldpc_window,core_area_um2,15454.3
ldpc_window,die_area_um2,16842.8
ldpc_window,excepted_endpoints,0
ldpc_window,exceptions,4
ldpc_window,hold_slack_ns,0.001467
ldpc_window,period_ns,0.941
ldpc_window,power_mw,41.9673
ldpc_window,setup_slack_ns,0.05081
ldpc_window,synth_cells,39326
ldpc_window,timed_endpoints,40868
ldpc_window,wire_length_um,338353
