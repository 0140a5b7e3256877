name,figure,value
capers_cdr,bench_block_cycles,64
capers_cdr,bench_loop_latency_cycles,155
capers_cdr,bench_search_passes,2
capers_cdr,bench_stream_end_ns,9211
capers_cdr,bench_stream_start_ns,4527
capers_cdr,cell_area_um2,8236.91
capers_cdr,core_area_um2,18020.7
capers_cdr,die_area_um2,18020.7
capers_cdr,excepted_endpoints,6898
capers_cdr,exceptions,18
capers_cdr,hold_slack_ns,0.009938
capers_cdr,loop_latency_over_passes,27
capers_cdr,max_delays_ns,13.3889
capers_cdr,period_ns,0.888889
capers_cdr,power_mw,77.5637
capers_cdr,setup_slack_ns,0.047484
capers_cdr,synth_cells,49280
capers_cdr,timed_endpoints,43630
capers_cdr,wire_length_um,280299
capers_cdr_compact,bench_block_cycles,64
capers_cdr_compact,bench_loop_latency_cycles,155
capers_cdr_compact,bench_search_passes,2
capers_cdr_compact,bench_stream_end_ns,9211
capers_cdr_compact,bench_stream_start_ns,4527
capers_cdr_compact,cell_area_um2,8210.57
capers_cdr_compact,core_area_um2,16141.1
capers_cdr_compact,die_area_um2,16141.1
capers_cdr_compact,excepted_endpoints,6898
capers_cdr_compact,exceptions,18
capers_cdr_compact,hold_slack_ns,0.009835
capers_cdr_compact,loop_latency_over_passes,27
capers_cdr_compact,max_delays_ns,13.3889
capers_cdr_compact,period_ns,0.888889
capers_cdr_compact,power_mw,77.9264
capers_cdr_compact,setup_slack_ns,0.04882
capers_cdr_compact,synth_cells,48747
capers_cdr_compact,timed_endpoints,43630
capers_cdr_compact,wire_length_um,275947
capers_cdr_compact_leak,bench_block_cycles,64
capers_cdr_compact_leak,bench_loop_latency_cycles,155
capers_cdr_compact_leak,bench_search_passes,2
capers_cdr_compact_leak,bench_stream_end_ns,9211
capers_cdr_compact_leak,bench_stream_start_ns,4527
capers_cdr_compact_leak,cell_area_um2,8210.57
capers_cdr_compact_leak,core_area_um2,16141.1
capers_cdr_compact_leak,die_area_um2,16141.1
capers_cdr_compact_leak,excepted_endpoints,6898
capers_cdr_compact_leak,exceptions,18
capers_cdr_compact_leak,hold_slack_ns,0.009815
capers_cdr_compact_leak,loop_latency_over_passes,27
capers_cdr_compact_leak,max_delays_ns,13.3889
capers_cdr_compact_leak,period_ns,0.888889
capers_cdr_compact_leak,power_mw,77.7824
capers_cdr_compact_leak,setup_slack_ns,0.009577
capers_cdr_compact_leak,synth_cells,48747
capers_cdr_compact_leak,timed_endpoints,43630
capers_cdr_compact_leak,wire_length_um,275947
capers_cdr_fast,bench_block_cycles,64
capers_cdr_fast,bench_loop_latency_cycles,155
capers_cdr_fast,bench_search_passes,2
capers_cdr_fast,bench_stream_end_ns,8302
capers_cdr_fast,bench_stream_start_ns,4082
capers_cdr_fast,cell_area_um2,8613.08
capers_cdr_fast,core_area_um2,18020.7
capers_cdr_fast,die_area_um2,18020.7
capers_cdr_fast,excepted_endpoints,6898
capers_cdr_fast,exceptions,18
capers_cdr_fast,hold_slack_ns,0.009782
capers_cdr_fast,loop_latency_over_passes,27
capers_cdr_fast,max_delays_ns,13.3
capers_cdr_fast,period_ns,0.8
capers_cdr_fast,power_mw,86.6814
capers_cdr_fast,setup_slack_ns,0.052365
capers_cdr_fast,synth_cells,52763
capers_cdr_fast,timed_endpoints,43630
capers_cdr_fast,wire_length_um,292692
capers_cdr_fast_leak,bench_block_cycles,64
capers_cdr_fast_leak,bench_loop_latency_cycles,155
capers_cdr_fast_leak,bench_search_passes,2
capers_cdr_fast_leak,bench_stream_end_ns,8302
capers_cdr_fast_leak,bench_stream_start_ns,4082
capers_cdr_fast_leak,cell_area_um2,8613.08
capers_cdr_fast_leak,core_area_um2,18020.7
capers_cdr_fast_leak,die_area_um2,18020.7
capers_cdr_fast_leak,excepted_endpoints,6898
capers_cdr_fast_leak,exceptions,18
capers_cdr_fast_leak,hold_slack_ns,0.009672
capers_cdr_fast_leak,loop_latency_over_passes,27
capers_cdr_fast_leak,max_delays_ns,13.3
capers_cdr_fast_leak,period_ns,0.8
capers_cdr_fast_leak,power_mw,86.5039
capers_cdr_fast_leak,setup_slack_ns,0.009817
capers_cdr_fast_leak,synth_cells,52763
capers_cdr_fast_leak,timed_endpoints,43630
capers_cdr_fast_leak,wire_length_um,292692
capers_cdr_fast_revb,bench_block_cycles,64
capers_cdr_fast_revb,bench_loop_latency_cycles,155
capers_cdr_fast_revb,bench_search_passes,2
capers_cdr_fast_revb,bench_stream_end_ns,8302
capers_cdr_fast_revb,bench_stream_start_ns,4082
capers_cdr_fast_revb,cell_area_um2,8613.08
capers_cdr_fast_revb,core_area_um2,18020.7
capers_cdr_fast_revb,die_area_um2,18020.7
capers_cdr_fast_revb,excepted_endpoints,6898
capers_cdr_fast_revb,exceptions,18
capers_cdr_fast_revb,hold_slack_ns,0.009672
capers_cdr_fast_revb,loop_latency_over_passes,27
capers_cdr_fast_revb,max_delays_ns,13.3
capers_cdr_fast_revb,period_ns,0.8
capers_cdr_fast_revb,power_mw,86.504
capers_cdr_fast_revb,setup_slack_ns,0.009817
capers_cdr_fast_revb,synth_cells,51373
capers_cdr_fast_revb,timed_endpoints,43630
capers_cdr_fast_revb,wire_length_um,292941
capers_cdr_leak,bench_block_cycles,64
capers_cdr_leak,bench_loop_latency_cycles,155
capers_cdr_leak,bench_search_passes,2
capers_cdr_leak,bench_stream_end_ns,9211
capers_cdr_leak,bench_stream_start_ns,4527
capers_cdr_leak,cell_area_um2,8236.91
capers_cdr_leak,core_area_um2,18020.7
capers_cdr_leak,die_area_um2,18020.7
capers_cdr_leak,excepted_endpoints,6898
capers_cdr_leak,exceptions,18
capers_cdr_leak,hold_slack_ns,0.009463
capers_cdr_leak,loop_latency_over_passes,27
capers_cdr_leak,max_delays_ns,13.3889
capers_cdr_leak,period_ns,0.888889
capers_cdr_leak,power_mw,77.4304
capers_cdr_leak,setup_slack_ns,0.00954
capers_cdr_leak,synth_cells,49280
capers_cdr_leak,timed_endpoints,43630
capers_cdr_leak,wire_length_um,280299
capers_cdr_lp,bench_block_cycles,64
capers_cdr_lp,bench_loop_latency_cycles,155
capers_cdr_lp,bench_search_passes,2
capers_cdr_lp,bench_stream_end_ns,9211
capers_cdr_lp,bench_stream_start_ns,4527
capers_cdr_lp,cell_area_um2,8225.92
capers_cdr_lp,core_area_um2,16141.1
capers_cdr_lp,die_area_um2,16141.1
capers_cdr_lp,excepted_endpoints,6566
capers_cdr_lp,exceptions,18
capers_cdr_lp,hold_slack_ns,0.00894
capers_cdr_lp,loop_latency_over_passes,27
capers_cdr_lp,max_delays_ns,13.3889
capers_cdr_lp,period_ns,0.888889
capers_cdr_lp,power_mw,56.9216
capers_cdr_lp,setup_slack_ns,0.038925
capers_cdr_lp,synth_cells,48869
capers_cdr_lp,timed_endpoints,42874
capers_cdr_lp,wire_length_um,274354
capers_cdr_lp_leak,bench_block_cycles,64
capers_cdr_lp_leak,bench_loop_latency_cycles,155
capers_cdr_lp_leak,bench_search_passes,2
capers_cdr_lp_leak,bench_stream_end_ns,9211
capers_cdr_lp_leak,bench_stream_start_ns,4527
capers_cdr_lp_leak,cell_area_um2,8225.92
capers_cdr_lp_leak,core_area_um2,16141.1
capers_cdr_lp_leak,die_area_um2,16141.1
capers_cdr_lp_leak,excepted_endpoints,6566
capers_cdr_lp_leak,exceptions,18
capers_cdr_lp_leak,hold_slack_ns,0.00894
capers_cdr_lp_leak,loop_latency_over_passes,27
capers_cdr_lp_leak,max_delays_ns,13.3889
capers_cdr_lp_leak,period_ns,0.888889
capers_cdr_lp_leak,power_mw,56.7971
capers_cdr_lp_leak,setup_slack_ns,0.009905
capers_cdr_lp_leak,synth_cells,48869
capers_cdr_lp_leak,timed_endpoints,42874
capers_cdr_lp_leak,wire_length_um,274354
capers_cdr_revb,bench_block_cycles,64
capers_cdr_revb,bench_loop_latency_cycles,155
capers_cdr_revb,bench_search_passes,2
capers_cdr_revb,bench_stream_end_ns,9211
capers_cdr_revb,bench_stream_start_ns,4527
capers_cdr_revb,cell_area_um2,8236.91
capers_cdr_revb,core_area_um2,18020.7
capers_cdr_revb,die_area_um2,18020.7
capers_cdr_revb,excepted_endpoints,6898
capers_cdr_revb,exceptions,18
capers_cdr_revb,hold_slack_ns,0.009463
capers_cdr_revb,loop_latency_over_passes,27
capers_cdr_revb,max_delays_ns,13.3889
capers_cdr_revb,period_ns,0.888889
capers_cdr_revb,power_mw,77.4304
capers_cdr_revb,setup_slack_ns,0.00954
capers_cdr_revb,synth_cells,48747
capers_cdr_revb,timed_endpoints,43630
capers_cdr_revb,wire_length_um,280417
