name,figure,value
kalisz,bench_cycles,5969
kalisz,bench_evictions,250
kalisz,bench_hit_latency_idle_cycles,10
kalisz,bench_hit_latency_loaded_cycles,12
kalisz,bench_issue_samples,1000
kalisz,bench_issue_to_data_cycles,6
kalisz,bench_issue_to_data_mean_cycles,6
kalisz,bench_load_latency_mean_cycles,132.78
kalisz,bench_return_gbps,102.4
kalisz,bench_score_loop_cycles,6
kalisz,bench_score_loop_issue_cycles,14
kalisz,bench_vta_drops,0
kalisz,cell_area_um2,2378.89
kalisz,core_area_um2,69439.8
kalisz,die_area_um2,70040.3
kalisz,excepted_endpoints,3566
kalisz,exceptions,30
kalisz,hold_slack_ns,0.009225
kalisz,max_delays_ns,11.25
kalisz,period_ns,1.25
kalisz,power_mw,133.222
kalisz,setup_slack_ns,0.021514
kalisz,synth_cells,15371
kalisz,timed_endpoints,10710
kalisz,wire_length_um,313433
kalisz_final,bench_cycles,5969
kalisz_final,bench_evictions,250
kalisz_final,bench_graded_rate_n1,0.5
kalisz_final,bench_graded_rate_n12,0.0833
kalisz_final,bench_graded_rate_n16,0.0625
kalisz_final,bench_graded_rate_n2,0.4286
kalisz_final,bench_graded_rate_n24,0.0417
kalisz_final,bench_graded_rate_n3,0.3333
kalisz_final,bench_graded_rate_n32,0.0312
kalisz_final,bench_graded_rate_n4,0.25
kalisz_final,bench_graded_rate_n48,0.0208
kalisz_final,bench_graded_rate_n5,0.2
kalisz_final,bench_graded_rate_n6,0.1667
kalisz_final,bench_graded_rate_n63,0.0159
kalisz_final,bench_graded_rate_n8,0.125
kalisz_final,bench_hit_latency_idle_cycles,10
kalisz_final,bench_hit_latency_loaded_cycles,12
kalisz_final,bench_issue_samples,1000
kalisz_final,bench_issue_to_data_cycles,6
kalisz_final,bench_issue_to_data_mean_cycles,6
kalisz_final,bench_load_latency_mean_cycles,132.78
kalisz_final,bench_return_gbps,102.4
kalisz_final,bench_score_loop_cycles,6
kalisz_final,bench_score_loop_issue_cycles,14
kalisz_final,bench_vta_drops,0
kalisz_final,cell_area_um2,2411.79
kalisz_final,core_area_um2,69439.8
kalisz_final,die_area_um2,70040.3
kalisz_final,excepted_endpoints,3570
kalisz_final,exceptions,30
kalisz_final,hold_slack_ns,0.010175
kalisz_final,max_delays_ns,11.25
kalisz_final,period_ns,1.25
kalisz_final,power_mw,132.932
kalisz_final,setup_slack_ns,0.040024
kalisz_final,synth_cells,15372
kalisz_final,timed_endpoints,10702
kalisz_final,wire_length_um,307720
l1_cache,bench_cycles,5969
l1_cache,bench_evictions,250
l1_cache,bench_hit_latency_idle_cycles,10
l1_cache,bench_hit_latency_loaded_cycles,12
l1_cache,bench_issue_samples,1000
l1_cache,bench_issue_to_data_cycles,6
l1_cache,bench_issue_to_data_mean_cycles,6
l1_cache,bench_load_latency_mean_cycles,132.78
l1_cache,bench_return_gbps,102.4
l1_cache,bench_score_loop_cycles,6
l1_cache,bench_score_loop_issue_cycles,14
l1_cache,bench_vta_drops,0
l1_cache,cell_area_um2,3882.95
l1_cache,core_area_um2,28023.4
l1_cache,die_area_um2,28865.4
l1_cache,excepted_endpoints,0
l1_cache,exceptions,2
l1_cache,hold_slack_ns,0.003112
l1_cache,period_ns,1.25
l1_cache,power_mw,77.1513
l1_cache,setup_slack_ns,0.008857
l1_cache,synth_cells,25011
l1_cache,timed_endpoints,22992
l1_cache,wire_length_um,335385
quadrant,bench_cycles,5969
quadrant,bench_evictions,250
quadrant,bench_hit_latency_idle_cycles,10
quadrant,bench_hit_latency_loaded_cycles,12
quadrant,bench_issue_samples,1000
quadrant,bench_issue_to_data_cycles,6
quadrant,bench_issue_to_data_mean_cycles,6
quadrant,bench_load_latency_mean_cycles,132.78
quadrant,bench_return_gbps,102.4
quadrant,bench_score_loop_cycles,6
quadrant,bench_score_loop_issue_cycles,14
quadrant,bench_vta_drops,0
quadrant,cell_area_um2,2781.82
quadrant,core_area_um2,5756.87
quadrant,die_area_um2,6089.53
quadrant,excepted_endpoints,0
quadrant,exceptions,2
quadrant,hold_slack_ns,0.00399
quadrant,period_ns,1.25
quadrant,power_mw,12.9361
quadrant,setup_slack_ns,0.011628
quadrant,synth_cells,21181
quadrant,timed_endpoints,12370
quadrant,wire_length_um,109270
quadrant_final,bench_cycles,5969
quadrant_final,bench_evictions,250
quadrant_final,bench_graded_rate_n1,0.5
quadrant_final,bench_graded_rate_n12,0.0833
quadrant_final,bench_graded_rate_n16,0.0625
quadrant_final,bench_graded_rate_n2,0.4286
quadrant_final,bench_graded_rate_n24,0.0417
quadrant_final,bench_graded_rate_n3,0.3333
quadrant_final,bench_graded_rate_n32,0.0312
quadrant_final,bench_graded_rate_n4,0.25
quadrant_final,bench_graded_rate_n48,0.0208
quadrant_final,bench_graded_rate_n5,0.2
quadrant_final,bench_graded_rate_n6,0.1667
quadrant_final,bench_graded_rate_n63,0.0159
quadrant_final,bench_graded_rate_n8,0.125
quadrant_final,bench_hit_latency_idle_cycles,10
quadrant_final,bench_hit_latency_loaded_cycles,12
quadrant_final,bench_issue_samples,1000
quadrant_final,bench_issue_to_data_cycles,6
quadrant_final,bench_issue_to_data_mean_cycles,6
quadrant_final,bench_load_latency_mean_cycles,132.78
quadrant_final,bench_return_gbps,102.4
quadrant_final,bench_score_loop_cycles,6
quadrant_final,bench_score_loop_issue_cycles,14
quadrant_final,bench_vta_drops,0
quadrant_final,cell_area_um2,3057.5
quadrant_final,core_area_um2,5756.87
quadrant_final,die_area_um2,6089.53
quadrant_final,excepted_endpoints,0
quadrant_final,exceptions,2
quadrant_final,hold_slack_ns,0.005099
quadrant_final,period_ns,1.25
quadrant_final,power_mw,11.893
quadrant_final,setup_slack_ns,0.014694
quadrant_final,synth_cells,24245
quadrant_final,timed_endpoints,13178
quadrant_final,wire_length_um,124087
