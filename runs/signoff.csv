name,figure,value
undercroft,bench_bist_cycles,10304
undercroft,bench_core_reset_first_packet_rx_cycles,16
undercroft,bench_correlator_cycles_per_bin,32
undercroft,bench_cycles,1.00498e+06
undercroft,bench_estimate_latency_cycles,36864
undercroft,bench_held_clean_header_after_trigger_cycles,39
undercroft,bench_held_header_after_window_cycles,4099
undercroft,bench_parked_read_cycles,9
undercroft,bench_parked_reset_read_cycles,11
undercroft,bench_peak_window_end_ns,9.5561e+06
undercroft,bench_peak_window_start_ns,9.51462e+06
undercroft,bench_reset_first_packet_rx_cycles,3
undercroft,bench_restart_trigger_after_stop_cycles,6199
undercroft,bench_restart_trigger_after_trailer_cycles,1
undercroft,bench_rx_reset_first_packet_rx_cycles,16
undercroft,bench_shift_window_end_ns,101185
undercroft,bench_shift_window_start_ns,29185
undercroft,bench_window_offset_samples,59
undercroft,cell_area_um2,837039
undercroft,core_area_um2,8.02273e+06
undercroft,die_area_um2,1.29169e+07
undercroft,excepted_endpoints,18272
undercroft,exceptions,23
undercroft,hold_slack_ns,0.010822
undercroft,max_delays_ns,10
undercroft,multicycles,3
undercroft,period_ns,10
undercroft,power_mw,77.3723
undercroft,setup_slack_ns,0.09415
undercroft,synth_cells,33764
undercroft,timed_endpoints,65931
undercroft,wire_length_um,3.49968e+06
undercroft_clip_count,bench_bist_cycles,10304
undercroft_clip_count,bench_core_reset_first_packet_rx_cycles,16
undercroft_clip_count,bench_correlator_cycles_per_bin,32
undercroft_clip_count,bench_cycles,1.00498e+06
undercroft_clip_count,bench_estimate_latency_cycles,36864
undercroft_clip_count,bench_parked_read_cycles,9
undercroft_clip_count,bench_parked_reset_read_cycles,11
undercroft_clip_count,bench_peak_window_end_ns,9.5561e+06
undercroft_clip_count,bench_peak_window_start_ns,9.51462e+06
undercroft_clip_count,bench_reset_first_packet_rx_cycles,3
undercroft_clip_count,bench_rx_reset_first_packet_rx_cycles,16
undercroft_clip_count,bench_shift_window_end_ns,101185
undercroft_clip_count,bench_shift_window_start_ns,29185
undercroft_clip_count,bench_window_offset_samples,59
undercroft_clip_count,cell_area_um2,831028
undercroft_clip_count,core_area_um2,8.02273e+06
undercroft_clip_count,die_area_um2,1.29169e+07
undercroft_clip_count,excepted_endpoints,18116
undercroft_clip_count,exceptions,23
undercroft_clip_count,hold_slack_ns,0.017582
undercroft_clip_count,max_delays_ns,10
undercroft_clip_count,multicycles,3
undercroft_clip_count,period_ns,10
undercroft_clip_count,setup_slack_ns,-0.200711
undercroft_clip_count,synth_cells,33216
undercroft_clip_count,timed_endpoints,65462
undercroft_clip_count,wire_length_um,3.59775e+06
