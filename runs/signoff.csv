name,figure,value
ctp_quad,bench_backpressure_recovery_cycles,267
ctp_quad,bench_columns_per_cycle,1
ctp_quad,bench_readout_entries_per_cycle,0.5
ctp_quad,bench_stored_hits_per_cycle,1
ctp_quad,bench_traffic_end_ns,79290.1
ctp_quad,bench_traffic_start_ns,1860.1
ctp_quad,bench_trigger_latency_cycles,6
ctp_quad,bench_workload_overwritten_events,0
ctp_quad,cell_area_um2,536790
ctp_quad,core_area_um2,1.19084e+06
ctp_quad,die_area_um2,1.2402e+06
ctp_quad,excepted_endpoints,9006
ctp_quad,exceptions,4
ctp_quad,hold_slack_ns,0.065866
ctp_quad,max_delays_ns,13
ctp_quad,period_ns,7.5
ctp_quad,power_mw,61.3402
ctp_quad,setup_slack_ns,0.120535
ctp_quad,synth_cells,23093
ctp_quad,timed_endpoints,27782
ctp_quad,wire_length_um,1.47518e+06
ctp_quad_r1_1,bench_backpressure_recovery_cycles,267
ctp_quad_r1_1,bench_columns_per_cycle,1
ctp_quad_r1_1,bench_readout_entries_per_cycle,0.5
ctp_quad_r1_1,bench_stored_hits_per_cycle,1
ctp_quad_r1_1,bench_traffic_end_ns,79290.1
ctp_quad_r1_1,bench_traffic_start_ns,1860.1
ctp_quad_r1_1,bench_trigger_latency_cycles,6
ctp_quad_r1_1,bench_workload_overwritten_events,0
ctp_quad_r1_1,cell_area_um2,558251
ctp_quad_r1_1,core_area_um2,1.19084e+06
ctp_quad_r1_1,die_area_um2,1.2402e+06
ctp_quad_r1_1,excepted_endpoints,9298
ctp_quad_r1_1,exceptions,4
ctp_quad_r1_1,hold_slack_ns,0.050877
ctp_quad_r1_1,max_delays_ns,13
ctp_quad_r1_1,period_ns,7.5
ctp_quad_r1_1,power_mw,61.8794
ctp_quad_r1_1,setup_slack_ns,0.101808
ctp_quad_r1_1,synth_cells,23416
ctp_quad_r1_1,timed_endpoints,28788
ctp_quad_r1_1,wire_length_um,1.60238e+06
ctp_quad_r1_2,bench_backpressure_recovery_cycles,267
ctp_quad_r1_2,bench_columns_per_cycle,1
ctp_quad_r1_2,bench_readout_entries_per_cycle,0.5
ctp_quad_r1_2,bench_stored_hits_per_cycle,1
ctp_quad_r1_2,bench_traffic_end_ns,79290.1
ctp_quad_r1_2,bench_traffic_start_ns,1860.1
ctp_quad_r1_2,bench_trigger_latency_cycles,6
ctp_quad_r1_2,bench_workload_overwritten_events,0
ctp_quad_r1_2,cell_area_um2,558251
ctp_quad_r1_2,core_area_um2,1.19084e+06
ctp_quad_r1_2,die_area_um2,1.2402e+06
ctp_quad_r1_2,excepted_endpoints,9298
ctp_quad_r1_2,exceptions,4
ctp_quad_r1_2,hold_slack_ns,0.050877
ctp_quad_r1_2,max_delays_ns,13
ctp_quad_r1_2,period_ns,7.5
ctp_quad_r1_2,power_mw,61.8794
ctp_quad_r1_2,setup_slack_ns,0.101808
ctp_quad_r1_2,synth_cells,23416
ctp_quad_r1_2,timed_endpoints,28788
ctp_quad_r1_2,wire_length_um,1.60238e+06
ctp_quad_r1_3,bench_backpressure_recovery_cycles,267
ctp_quad_r1_3,bench_columns_per_cycle,1
ctp_quad_r1_3,bench_readout_entries_per_cycle,0.5
ctp_quad_r1_3,bench_stored_hits_per_cycle,1
ctp_quad_r1_3,bench_traffic_end_ns,79290.1
ctp_quad_r1_3,bench_traffic_start_ns,1860.1
ctp_quad_r1_3,bench_trigger_latency_cycles,6
ctp_quad_r1_3,bench_workload_overwritten_events,0
ctp_quad_r1_3,cell_area_um2,565407
ctp_quad_r1_3,core_area_um2,1.19084e+06
ctp_quad_r1_3,die_area_um2,1.2402e+06
ctp_quad_r1_3,excepted_endpoints,9298
ctp_quad_r1_3,exceptions,4
ctp_quad_r1_3,hold_slack_ns,0.052628
ctp_quad_r1_3,max_delays_ns,13
ctp_quad_r1_3,period_ns,7.5
ctp_quad_r1_3,power_mw,62.4353
ctp_quad_r1_3,setup_slack_ns,0.09535
ctp_quad_r1_3,synth_cells,23200
ctp_quad_r1_3,timed_endpoints,28788
ctp_quad_r1_3,wire_length_um,1.6242e+06
ctp_top,bench_backpressure_recovery_cycles,267
ctp_top,bench_columns_per_cycle,1
ctp_top,bench_readout_entries_per_cycle,0.5
ctp_top,bench_stored_hits_per_cycle,1
ctp_top,bench_traffic_end_ns,79290.1
ctp_top,bench_traffic_start_ns,1860.1
ctp_top,bench_trigger_latency_cycles,6
ctp_top,bench_workload_overwritten_events,0
ctp_top,cell_area_um2,608651
ctp_top,core_area_um2,7.44077e+06
ctp_top,die_area_um2,7.49723e+06
ctp_top,excepted_endpoints,9504
ctp_top,exceptions,4
ctp_top,hold_slack_ns,0.019337
ctp_top,max_delays_ns,35
ctp_top,period_ns,7.5
ctp_top,power_mw,275.318
ctp_top,setup_slack_ns,0.182302
ctp_top,synth_cells,16541
ctp_top,timed_endpoints,30817
ctp_top,wire_length_um,3.28325e+06
ctp_top_r1_1,bench_backpressure_recovery_cycles,267
ctp_top_r1_1,bench_columns_per_cycle,1
ctp_top_r1_1,bench_readout_entries_per_cycle,0.5
ctp_top_r1_1,bench_stored_hits_per_cycle,1
ctp_top_r1_1,bench_traffic_end_ns,79290.1
ctp_top_r1_1,bench_traffic_start_ns,1860.1
ctp_top_r1_1,bench_trigger_latency_cycles,6
ctp_top_r1_1,bench_workload_overwritten_events,0
ctp_top_r1_1,cell_area_um2,608298
ctp_top_r1_1,core_area_um2,7.44077e+06
ctp_top_r1_1,die_area_um2,7.49723e+06
ctp_top_r1_1,excepted_endpoints,9378
ctp_top_r1_1,exceptions,4
ctp_top_r1_1,hold_slack_ns,0.065027
ctp_top_r1_1,max_delays_ns,35
ctp_top_r1_1,period_ns,7.5
ctp_top_r1_1,power_mw,277.008
ctp_top_r1_1,setup_slack_ns,0.173201
ctp_top_r1_1,synth_cells,16194
ctp_top_r1_1,timed_endpoints,30352
ctp_top_r1_1,wire_length_um,3.28006e+06
ctp_top_r1_2,bench_backpressure_recovery_cycles,267
ctp_top_r1_2,bench_columns_per_cycle,1
ctp_top_r1_2,bench_readout_entries_per_cycle,0.5
ctp_top_r1_2,bench_stored_hits_per_cycle,1
ctp_top_r1_2,bench_traffic_end_ns,79290.1
ctp_top_r1_2,bench_traffic_start_ns,1860.1
ctp_top_r1_2,bench_trigger_latency_cycles,6
ctp_top_r1_2,bench_workload_overwritten_events,0
ctp_top_r1_2,cell_area_um2,608298
ctp_top_r1_2,core_area_um2,7.44077e+06
ctp_top_r1_2,die_area_um2,7.49723e+06
ctp_top_r1_2,excepted_endpoints,9378
ctp_top_r1_2,exceptions,4
ctp_top_r1_2,hold_slack_ns,0.065027
ctp_top_r1_2,max_delays_ns,35
ctp_top_r1_2,period_ns,7.5
ctp_top_r1_2,power_mw,277.01
ctp_top_r1_2,setup_slack_ns,0.173201
ctp_top_r1_2,synth_cells,16203
ctp_top_r1_2,timed_endpoints,30352
ctp_top_r1_2,wire_length_um,3.28033e+06
ctp_top_r1_3,bench_backpressure_recovery_cycles,267
ctp_top_r1_3,bench_columns_per_cycle,1
ctp_top_r1_3,bench_readout_entries_per_cycle,0.5
ctp_top_r1_3,bench_stored_hits_per_cycle,1
ctp_top_r1_3,bench_traffic_end_ns,79290.1
ctp_top_r1_3,bench_traffic_start_ns,1860.1
ctp_top_r1_3,bench_trigger_latency_cycles,6
ctp_top_r1_3,bench_workload_overwritten_events,0
ctp_top_r1_3,cell_area_um2,608298
ctp_top_r1_3,core_area_um2,7.44077e+06
ctp_top_r1_3,die_area_um2,7.49723e+06
ctp_top_r1_3,excepted_endpoints,9378
ctp_top_r1_3,exceptions,4
ctp_top_r1_3,hold_slack_ns,0.065027
ctp_top_r1_3,max_delays_ns,35
ctp_top_r1_3,period_ns,7.5
ctp_top_r1_3,power_mw,279.242
ctp_top_r1_3,setup_slack_ns,0.173201
ctp_top_r1_3,synth_cells,16203
ctp_top_r1_3,timed_endpoints,30352
ctp_top_r1_3,wire_length_um,3.28033e+06
