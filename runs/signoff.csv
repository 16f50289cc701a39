name,figure,value
ldpc_slice,bench_back_to_back_latency_cycles,665
ldpc_slice,bench_frame_end_latency_cycles,656
ldpc_slice,bench_freeze_latency_cycles,677
ldpc_slice,bench_lanes,64
ldpc_slice,bench_latency_cycles,668
ldpc_slice,bench_rates_latency_cycles,629
ldpc_slice,bench_reduced_pair_latency_cycles,887
ldpc_slice,bench_reduced_rate_latency_cycles,738
ldpc_slice,bench_short_pause_latency_cycles,660
ldpc_slice,bench_step_cycles,64
ldpc_slice,bench_virus_end_ns,2760
ldpc_slice,bench_virus_start_ns,991
ldpc_slice,cell_area_um2,2334.59
ldpc_slice,core_area_um2,129555
ldpc_slice,die_area_um2,132693
ldpc_slice,excepted_endpoints,476
ldpc_slice,exceptions,20
ldpc_slice,hold_slack_ns,0.012209
ldpc_slice,max_delays_ns,0.941
ldpc_slice,period_ns,0.941
ldpc_slice,power_mw,193.038
ldpc_slice,setup_slack_ns,0.059747
ldpc_slice,step_lane_cycles,4096
ldpc_slice,synth_cells,11536
ldpc_slice,timed_endpoints,12646
ldpc_slice,wire_length_um,194083
ldpc_slice.eco_clock_balance,bench_back_to_back_latency_cycles,665
ldpc_slice.eco_clock_balance,bench_frame_end_latency_cycles,656
ldpc_slice.eco_clock_balance,bench_freeze_latency_cycles,677
ldpc_slice.eco_clock_balance,bench_lanes,64
ldpc_slice.eco_clock_balance,bench_latency_cycles,668
ldpc_slice.eco_clock_balance,bench_rates_latency_cycles,629
ldpc_slice.eco_clock_balance,bench_reduced_pair_latency_cycles,887
ldpc_slice.eco_clock_balance,bench_reduced_rate_latency_cycles,738
ldpc_slice.eco_clock_balance,bench_short_pause_latency_cycles,660
ldpc_slice.eco_clock_balance,bench_step_cycles,64
ldpc_slice.eco_clock_balance,bench_virus_end_ns,2760
ldpc_slice.eco_clock_balance,bench_virus_start_ns,991
ldpc_slice.eco_clock_balance,cell_area_um2,2334.88
ldpc_slice.eco_clock_balance,core_area_um2,129555
ldpc_slice.eco_clock_balance,die_area_um2,132693
ldpc_slice.eco_clock_balance,excepted_endpoints,476
ldpc_slice.eco_clock_balance,exceptions,20
ldpc_slice.eco_clock_balance,hold_slack_ns,0.012203
ldpc_slice.eco_clock_balance,max_delays_ns,0.941
ldpc_slice.eco_clock_balance,period_ns,0.941
ldpc_slice.eco_clock_balance,power_mw,193.041
ldpc_slice.eco_clock_balance,setup_slack_ns,0.059747
ldpc_slice.eco_clock_balance,step_lane_cycles,4096
ldpc_slice.eco_clock_balance,synth_cells,11536
ldpc_slice.eco_clock_balance,timed_endpoints,12646
ldpc_slice.eco_clock_balance,wire_length_um,194085
ldpc_slice_1200,bench_back_to_back_latency_cycles,665
ldpc_slice_1200,bench_frame_end_latency_cycles,656
ldpc_slice_1200,bench_freeze_latency_cycles,677
ldpc_slice_1200,bench_lanes,64
ldpc_slice_1200,bench_latency_cycles,668
ldpc_slice_1200,bench_rates_latency_cycles,629
ldpc_slice_1200,bench_reduced_pair_latency_cycles,887
ldpc_slice_1200,bench_reduced_rate_latency_cycles,738
ldpc_slice_1200,bench_short_pause_latency_cycles,660
ldpc_slice_1200,bench_step_cycles,64
ldpc_slice_1200,bench_virus_end_ns,2503
ldpc_slice_1200,bench_virus_start_ns,937
ldpc_slice_1200,cell_area_um2,2343.18
ldpc_slice_1200,core_area_um2,129555
ldpc_slice_1200,die_area_um2,132693
ldpc_slice_1200,excepted_endpoints,476
ldpc_slice_1200,exceptions,20
ldpc_slice_1200,hold_slack_ns,0.011109
ldpc_slice_1200,max_delays_ns,0.833
ldpc_slice_1200,period_ns,0.833
ldpc_slice_1200,position_step_ns,53.312
ldpc_slice_1200,power_mw,220.704
ldpc_slice_1200,setup_slack_ns,0.007662
ldpc_slice_1200,step_lane_cycles,4096
ldpc_slice_1200,synth_cells,11730
ldpc_slice_1200,timed_endpoints,12646
ldpc_slice_1200,wire_length_um,192202
ldpc_window,bench_back_to_back_latency_cycles,665
ldpc_window,bench_frame_end_latency_cycles,656
ldpc_window,bench_freeze_latency_cycles,677
ldpc_window,bench_lanes,64
ldpc_window,bench_latency_cycles,668
ldpc_window,bench_rates_latency_cycles,629
ldpc_window,bench_reduced_pair_latency_cycles,887
ldpc_window,bench_reduced_rate_latency_cycles,738
ldpc_window,bench_short_pause_latency_cycles,660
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
ldpc_window,power_mw,41.8241
ldpc_window,setup_slack_ns,0.062044
ldpc_window,synth_cells,40214
ldpc_window,timed_endpoints,40872
ldpc_window,wire_length_um,347612
ldpc_window.eco_clock_spread-clock_hold,bench_frame_end_latency_cycles,656
ldpc_window.eco_clock_spread-clock_hold,bench_freeze_latency_cycles,663
ldpc_window.eco_clock_spread-clock_hold,bench_lanes,64
ldpc_window.eco_clock_spread-clock_hold,bench_latency_cycles,668
ldpc_window.eco_clock_spread-clock_hold,bench_rates_latency_cycles,683
ldpc_window.eco_clock_spread-clock_hold,bench_reduced_rate_latency_cycles,738
ldpc_window.eco_clock_spread-clock_hold,bench_step_cycles,64
ldpc_window.eco_clock_spread-clock_hold,bench_virus_end_ns,2760
ldpc_window.eco_clock_spread-clock_hold,bench_virus_start_ns,991
ldpc_window.eco_clock_spread-clock_hold,cell_area_um2,7392.22
ldpc_window.eco_clock_spread-clock_hold,core_area_um2,15454.3
ldpc_window.eco_clock_spread-clock_hold,die_area_um2,16842.8
ldpc_window.eco_clock_spread-clock_hold,excepted_endpoints,0
ldpc_window.eco_clock_spread-clock_hold,exceptions,4
ldpc_window.eco_clock_spread-clock_hold,hold_slack_ns,0.00186
ldpc_window.eco_clock_spread-clock_hold,period_ns,0.941
ldpc_window.eco_clock_spread-clock_hold,power_mw,41.8778
ldpc_window.eco_clock_spread-clock_hold,setup_slack_ns,0.051099
ldpc_window.eco_clock_spread-clock_hold,synth_cells,40214
ldpc_window.eco_clock_spread-clock_hold,timed_endpoints,40872
ldpc_window.eco_clock_spread-clock_hold,wire_length_um,348608
ldpc_window.eco_root_spread-root_hold,bench_back_to_back_latency_cycles,665
ldpc_window.eco_root_spread-root_hold,bench_frame_end_latency_cycles,656
ldpc_window.eco_root_spread-root_hold,bench_freeze_latency_cycles,677
ldpc_window.eco_root_spread-root_hold,bench_lanes,64
ldpc_window.eco_root_spread-root_hold,bench_latency_cycles,668
ldpc_window.eco_root_spread-root_hold,bench_rates_latency_cycles,629
ldpc_window.eco_root_spread-root_hold,bench_reduced_pair_latency_cycles,887
ldpc_window.eco_root_spread-root_hold,bench_reduced_rate_latency_cycles,738
ldpc_window.eco_root_spread-root_hold,bench_short_pause_latency_cycles,660
ldpc_window.eco_root_spread-root_hold,bench_step_cycles,64
ldpc_window.eco_root_spread-root_hold,bench_virus_end_ns,2760
ldpc_window.eco_root_spread-root_hold,bench_virus_start_ns,991
ldpc_window.eco_root_spread-root_hold,cell_area_um2,7334.72
ldpc_window.eco_root_spread-root_hold,core_area_um2,15454.3
ldpc_window.eco_root_spread-root_hold,die_area_um2,16842.8
ldpc_window.eco_root_spread-root_hold,excepted_endpoints,0
ldpc_window.eco_root_spread-root_hold,exceptions,4
ldpc_window.eco_root_spread-root_hold,hold_slack_ns,0.00053
ldpc_window.eco_root_spread-root_hold,period_ns,0.941
ldpc_window.eco_root_spread-root_hold,power_mw,41.8505
ldpc_window.eco_root_spread-root_hold,setup_slack_ns,0.057239
ldpc_window.eco_root_spread-root_hold,synth_cells,40214
ldpc_window.eco_root_spread-root_hold,timed_endpoints,40872
ldpc_window.eco_root_spread-root_hold,wire_length_um,348088
ldpc_window.eco_straps,bench_back_to_back_latency_cycles,665
ldpc_window.eco_straps,bench_frame_end_latency_cycles,656
ldpc_window.eco_straps,bench_freeze_latency_cycles,677
ldpc_window.eco_straps,bench_lanes,64
ldpc_window.eco_straps,bench_latency_cycles,668
ldpc_window.eco_straps,bench_rates_latency_cycles,629
ldpc_window.eco_straps,bench_reduced_pair_latency_cycles,887
ldpc_window.eco_straps,bench_reduced_rate_latency_cycles,738
ldpc_window.eco_straps,bench_short_pause_latency_cycles,660
ldpc_window.eco_straps,bench_step_cycles,64
ldpc_window.eco_straps,bench_virus_end_ns,2760
ldpc_window.eco_straps,bench_virus_start_ns,991
ldpc_window.eco_straps,cell_area_um2,7332.59
ldpc_window.eco_straps,core_area_um2,15454.3
ldpc_window.eco_straps,die_area_um2,16842.8
ldpc_window.eco_straps,excepted_endpoints,0
ldpc_window.eco_straps,exceptions,4
ldpc_window.eco_straps,hold_slack_ns,0.001042
ldpc_window.eco_straps,period_ns,0.941
ldpc_window.eco_straps,power_mw,41.8421
ldpc_window.eco_straps,setup_slack_ns,0.051099
ldpc_window.eco_straps,synth_cells,40214
ldpc_window.eco_straps,timed_endpoints,40872
ldpc_window.eco_straps,wire_length_um,347958
ldpc_window_1200,bench_back_to_back_latency_cycles,665
ldpc_window_1200,bench_frame_end_latency_cycles,656
ldpc_window_1200,bench_freeze_latency_cycles,677
ldpc_window_1200,bench_lanes,64
ldpc_window_1200,bench_latency_cycles,668
ldpc_window_1200,bench_rates_latency_cycles,629
ldpc_window_1200,bench_reduced_pair_latency_cycles,887
ldpc_window_1200,bench_reduced_rate_latency_cycles,738
ldpc_window_1200,bench_short_pause_latency_cycles,660
ldpc_window_1200,bench_step_cycles,64
ldpc_window_1200,bench_virus_end_ns,2503
ldpc_window_1200,bench_virus_start_ns,937
ldpc_window_1200,cell_area_um2,7432.5
ldpc_window_1200,core_area_um2,15454.3
ldpc_window_1200,die_area_um2,16842.8
ldpc_window_1200,excepted_endpoints,0
ldpc_window_1200,exceptions,4
ldpc_window_1200,hold_slack_ns,0.003514
ldpc_window_1200,period_ns,0.833
ldpc_window_1200,power_mw,47.9364
ldpc_window_1200,setup_slack_ns,0.030664
ldpc_window_1200,synth_cells,40283
ldpc_window_1200,timed_endpoints,40872
ldpc_window_1200,wire_length_um,351572
ldpc_window_1200.eco_spot_straps,bench_back_to_back_latency_cycles,665
ldpc_window_1200.eco_spot_straps,bench_frame_end_latency_cycles,656
ldpc_window_1200.eco_spot_straps,bench_freeze_latency_cycles,677
ldpc_window_1200.eco_spot_straps,bench_lanes,64
ldpc_window_1200.eco_spot_straps,bench_latency_cycles,668
ldpc_window_1200.eco_spot_straps,bench_rates_latency_cycles,629
ldpc_window_1200.eco_spot_straps,bench_reduced_pair_latency_cycles,887
ldpc_window_1200.eco_spot_straps,bench_reduced_rate_latency_cycles,738
ldpc_window_1200.eco_spot_straps,bench_short_pause_latency_cycles,660
ldpc_window_1200.eco_spot_straps,bench_step_cycles,64
ldpc_window_1200.eco_spot_straps,bench_virus_end_ns,2503
ldpc_window_1200.eco_spot_straps,bench_virus_start_ns,937
ldpc_window_1200.eco_spot_straps,cell_area_um2,7432.69
ldpc_window_1200.eco_spot_straps,core_area_um2,15454.3
ldpc_window_1200.eco_spot_straps,die_area_um2,16842.8
ldpc_window_1200.eco_spot_straps,excepted_endpoints,0
ldpc_window_1200.eco_spot_straps,exceptions,4
ldpc_window_1200.eco_spot_straps,hold_slack_ns,0.003516
ldpc_window_1200.eco_spot_straps,period_ns,0.833
ldpc_window_1200.eco_spot_straps,power_mw,47.9358
ldpc_window_1200.eco_spot_straps,setup_slack_ns,0.03067
ldpc_window_1200.eco_spot_straps,synth_cells,40283
ldpc_window_1200.eco_spot_straps,timed_endpoints,40872
ldpc_window_1200.eco_spot_straps,wire_length_um,351627
