name,figure,value
capers_cdr,bench_block_cycles,64
capers_cdr,bench_loop_latency_cycles,155
capers_cdr,bench_search_passes,2
capers_cdr,bench_stream_end_ns,9211
capers_cdr,bench_stream_start_ns,4527
capers_cdr,cell_area_um2,8251.22
capers_cdr,core_area_um2,18020.7
capers_cdr,die_area_um2,18020.7
capers_cdr,excepted_endpoints,6898
capers_cdr,exceptions,19
capers_cdr,hold_slack_ns,0.008932
capers_cdr,loop_latency_over_passes,27
capers_cdr,max_delays_ns,13.3889
capers_cdr,period_ns,0.888889
capers_cdr,power_mw,77.8093
capers_cdr,setup_slack_ns,0.04912
capers_cdr,synth_cells,49098
capers_cdr,timed_endpoints,35153
capers_cdr,wire_length_um,277832
capers_cdr_compact,bench_block_cycles,64
capers_cdr_compact,bench_loop_latency_cycles,155
capers_cdr_compact,bench_search_passes,2
capers_cdr_compact,bench_stream_end_ns,9211
capers_cdr_compact,bench_stream_start_ns,4527
capers_cdr_compact,cell_area_um2,8197.09
capers_cdr_compact,core_area_um2,16141.1
capers_cdr_compact,die_area_um2,16141.1
capers_cdr_compact,excepted_endpoints,6896
capers_cdr_compact,exceptions,19
capers_cdr_compact,hold_slack_ns,0.007428
capers_cdr_compact,loop_latency_over_passes,27
capers_cdr_compact,max_delays_ns,13.3889
capers_cdr_compact,period_ns,0.888889
capers_cdr_compact,power_mw,77.7652
capers_cdr_compact,setup_slack_ns,0.045248
capers_cdr_compact,synth_cells,48893
capers_cdr_compact,timed_endpoints,35152
capers_cdr_compact,wire_length_um,276931
capers_cdr_compact_leak,bench_block_cycles,64
capers_cdr_compact_leak,bench_loop_latency_cycles,155
capers_cdr_compact_leak,bench_search_passes,2
capers_cdr_compact_leak,bench_stream_end_ns,9211
capers_cdr_compact_leak,bench_stream_start_ns,4527
capers_cdr_compact_leak,cell_area_um2,8197.09
capers_cdr_compact_leak,core_area_um2,16141.1
capers_cdr_compact_leak,die_area_um2,16141.1
capers_cdr_compact_leak,excepted_endpoints,6896
capers_cdr_compact_leak,exceptions,19
capers_cdr_compact_leak,hold_slack_ns,0.007428
capers_cdr_compact_leak,loop_latency_over_passes,27
capers_cdr_compact_leak,max_delays_ns,13.3889
capers_cdr_compact_leak,period_ns,0.888889
capers_cdr_compact_leak,power_mw,77.6065
capers_cdr_compact_leak,setup_slack_ns,0.009578
capers_cdr_compact_leak,synth_cells,48893
capers_cdr_compact_leak,timed_endpoints,35152
capers_cdr_compact_leak,wire_length_um,276931
capers_cdr_fast,bench_block_cycles,64
capers_cdr_fast,bench_loop_latency_cycles,155
capers_cdr_fast,bench_search_passes,2
capers_cdr_fast,bench_stream_end_ns,8302
capers_cdr_fast,bench_stream_start_ns,4082
capers_cdr_fast,cell_area_um2,8477.19
capers_cdr_fast,core_area_um2,18020.7
capers_cdr_fast,die_area_um2,18020.7
capers_cdr_fast,excepted_endpoints,6896
capers_cdr_fast,exceptions,19
capers_cdr_fast,hold_slack_ns,0.008968
capers_cdr_fast,loop_latency_over_passes,27
capers_cdr_fast,max_delays_ns,13.3
capers_cdr_fast,period_ns,0.8
capers_cdr_fast,power_mw,86.2359
capers_cdr_fast,setup_slack_ns,0.04215
capers_cdr_fast,synth_cells,52247
capers_cdr_fast,timed_endpoints,35152
capers_cdr_fast,wire_length_um,285255
capers_cdr_fast_leak,bench_block_cycles,64
capers_cdr_fast_leak,bench_loop_latency_cycles,155
capers_cdr_fast_leak,bench_search_passes,2
capers_cdr_fast_leak,bench_stream_end_ns,8302
capers_cdr_fast_leak,bench_stream_start_ns,4082
capers_cdr_fast_leak,cell_area_um2,8477.19
capers_cdr_fast_leak,core_area_um2,18020.7
capers_cdr_fast_leak,die_area_um2,18020.7
capers_cdr_fast_leak,excepted_endpoints,6896
capers_cdr_fast_leak,exceptions,19
capers_cdr_fast_leak,hold_slack_ns,0.008968
capers_cdr_fast_leak,loop_latency_over_passes,27
capers_cdr_fast_leak,max_delays_ns,13.3
capers_cdr_fast_leak,period_ns,0.8
capers_cdr_fast_leak,power_mw,86.0538
capers_cdr_fast_leak,setup_slack_ns,0.009803
capers_cdr_fast_leak,synth_cells,52247
capers_cdr_fast_leak,timed_endpoints,35152
capers_cdr_fast_leak,wire_length_um,285255
capers_cdr_fast_revb,bench_block_cycles,64
capers_cdr_fast_revb,bench_loop_latency_cycles,155
capers_cdr_fast_revb,bench_search_passes,2
capers_cdr_fast_revb,bench_stream_end_ns,8302
capers_cdr_fast_revb,bench_stream_start_ns,4082
capers_cdr_fast_revb,cell_area_um2,8477.19
capers_cdr_fast_revb,core_area_um2,18020.7
capers_cdr_fast_revb,die_area_um2,18020.7
capers_cdr_fast_revb,excepted_endpoints,6896
capers_cdr_fast_revb,exceptions,19
capers_cdr_fast_revb,hold_slack_ns,0.008787
capers_cdr_fast_revb,loop_latency_over_passes,27
capers_cdr_fast_revb,max_delays_ns,13.3
capers_cdr_fast_revb,period_ns,0.8
capers_cdr_fast_revb,power_mw,86.0539
capers_cdr_fast_revb,setup_slack_ns,0.009803
capers_cdr_fast_revb,synth_cells,51873
capers_cdr_fast_revb,timed_endpoints,35152
capers_cdr_fast_revb,wire_length_um,285472
capers_cdr_leak,bench_block_cycles,64
capers_cdr_leak,bench_loop_latency_cycles,155
capers_cdr_leak,bench_search_passes,2
capers_cdr_leak,bench_stream_end_ns,9211
capers_cdr_leak,bench_stream_start_ns,4527
capers_cdr_leak,cell_area_um2,8251.22
capers_cdr_leak,core_area_um2,18020.7
capers_cdr_leak,die_area_um2,18020.7
capers_cdr_leak,excepted_endpoints,6898
capers_cdr_leak,exceptions,19
capers_cdr_leak,hold_slack_ns,0.008932
capers_cdr_leak,loop_latency_over_passes,27
capers_cdr_leak,max_delays_ns,13.3889
capers_cdr_leak,period_ns,0.888889
capers_cdr_leak,power_mw,77.5359
capers_cdr_leak,setup_slack_ns,0.009829
capers_cdr_leak,synth_cells,49098
capers_cdr_leak,timed_endpoints,35153
capers_cdr_leak,wire_length_um,277832
capers_cdr_lp,bench_block_cycles,64
capers_cdr_lp,bench_loop_latency_cycles,155
capers_cdr_lp,bench_search_passes,2
capers_cdr_lp,bench_stream_end_ns,9211
capers_cdr_lp,bench_stream_start_ns,4527
capers_cdr_lp,cell_area_um2,8298
capers_cdr_lp,core_area_um2,16141.1
capers_cdr_lp,die_area_um2,16141.1
capers_cdr_lp,excepted_endpoints,6564
capers_cdr_lp,exceptions,19
capers_cdr_lp,hold_slack_ns,0.009371
capers_cdr_lp,loop_latency_over_passes,27
capers_cdr_lp,max_delays_ns,13.3889
capers_cdr_lp,period_ns,0.888889
capers_cdr_lp,power_mw,57.466
capers_cdr_lp,setup_slack_ns,0.071154
capers_cdr_lp,synth_cells,48848
capers_cdr_lp,timed_endpoints,34383
capers_cdr_lp,wire_length_um,274288
capers_cdr_lp_leak,bench_block_cycles,64
capers_cdr_lp_leak,bench_loop_latency_cycles,155
capers_cdr_lp_leak,bench_search_passes,2
capers_cdr_lp_leak,bench_stream_end_ns,9211
capers_cdr_lp_leak,bench_stream_start_ns,4527
capers_cdr_lp_leak,cell_area_um2,8298
capers_cdr_lp_leak,core_area_um2,16141.1
capers_cdr_lp_leak,die_area_um2,16141.1
capers_cdr_lp_leak,excepted_endpoints,6564
capers_cdr_lp_leak,exceptions,19
capers_cdr_lp_leak,hold_slack_ns,0.009371
capers_cdr_lp_leak,loop_latency_over_passes,27
capers_cdr_lp_leak,max_delays_ns,13.3889
capers_cdr_lp_leak,period_ns,0.888889
capers_cdr_lp_leak,power_mw,57.1003
capers_cdr_lp_leak,setup_slack_ns,0.009909
capers_cdr_lp_leak,synth_cells,48848
capers_cdr_lp_leak,timed_endpoints,34383
capers_cdr_lp_leak,wire_length_um,274288
capers_cdr_revb,bench_block_cycles,64
capers_cdr_revb,bench_loop_latency_cycles,155
capers_cdr_revb,bench_search_passes,2
capers_cdr_revb,bench_stream_end_ns,9211
capers_cdr_revb,bench_stream_start_ns,4527
capers_cdr_revb,cell_area_um2,8251.22
capers_cdr_revb,core_area_um2,18020.7
capers_cdr_revb,die_area_um2,18020.7
capers_cdr_revb,excepted_endpoints,6898
capers_cdr_revb,exceptions,19
capers_cdr_revb,hold_slack_ns,0.008932
capers_cdr_revb,loop_latency_over_passes,27
capers_cdr_revb,max_delays_ns,13.3889
capers_cdr_revb,period_ns,0.888889
capers_cdr_revb,power_mw,77.536
capers_cdr_revb,setup_slack_ns,0.009829
capers_cdr_revb,synth_cells,48893
capers_cdr_revb,timed_endpoints,35153
capers_cdr_revb,wire_length_um,277922
