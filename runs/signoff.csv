name,figure,value
mopti_pse,bench_bist_ns,4144.3
mopti_pse,bench_conflict_release_cycles,6
mopti_pse,bench_copy_stream_read_interval_cycles,5.288
mopti_pse,bench_core_cut_assign_cuts,80
mopti_pse,bench_core_cut_assign_life_cycles,63
mopti_pse,bench_core_cut_reclaim_cuts,107
mopti_pse,bench_core_cut_reclaim_life_cycles,93
mopti_pse,bench_count_errors_memory_errors,17
mopti_pse,bench_count_errors_random_responses,20
mopti_pse,bench_count_errors_reads_after_commit,0
mopti_pse,bench_count_errors_reclaim_head_errors,3
mopti_pse,bench_error_burst_counted,48
mopti_pse,bench_hit_completion_latency_ns,18
mopti_pse,bench_hit_interval_cycles,2
mopti_pse,bench_hit_interval_port_cycles,1.999
mopti_pse,bench_hit_latency_port_cycles,10.55
mopti_pse,bench_hol_wait_cycles,607.2
mopti_pse,bench_miss_interval_2m_cycles,3.329
mopti_pse,bench_miss_interval_at_port_cycles,3.543
mopti_pse,bench_miss_interval_cycles,3.329
mopti_pse,bench_tracker_depth,48
mopti_pse,bench_tracker_fill_reads,48
mopti_pse,bench_virus_from_ns,359.4
mopti_pse,bench_virus_mean_reads_outstanding,44.33
mopti_pse,bench_virus_miss_interval_cycles,2.251
mopti_pse,bench_virus_to_ns,25358.7
mopti_pse,bench_workload_core_cycles,54280
mopti_pse,bench_workload_from_ns,698.1
mopti_pse,bench_workload_to_ns,68548.1
mopti_pse,cell_area_um2,14747
mopti_pse,core_area_um2,28613.1
mopti_pse,die_area_um2,29386.6
mopti_pse,excepted_endpoints,69938
mopti_pse,exceptions,18
mopti_pse,hold_slack_ns,0.008908
mopti_pse,max_delays_ns,11
mopti_pse,miss_interval_times_depth,170.064
mopti_pse,period_ns,1.25
mopti_pse,power_mw,59.5662
mopti_pse,setup_slack_ns,0.043367
mopti_pse,synth_cells,67868
mopti_pse,timed_endpoints,153270
mopti_pse,wire_length_um,822597
mopti_pse_900,bench_bist_ns,4144.3
mopti_pse_900,bench_conflict_release_cycles,6
mopti_pse_900,bench_copy_stream_read_interval_cycles,5.288
mopti_pse_900,bench_core_cut_assign_cuts,80
mopti_pse_900,bench_core_cut_assign_life_cycles,63
mopti_pse_900,bench_core_cut_reclaim_cuts,107
mopti_pse_900,bench_core_cut_reclaim_life_cycles,93
mopti_pse_900,bench_count_errors_memory_errors,17
mopti_pse_900,bench_count_errors_random_responses,20
mopti_pse_900,bench_count_errors_reads_after_commit,0
mopti_pse_900,bench_count_errors_reclaim_head_errors,3
mopti_pse_900,bench_error_burst_counted,48
mopti_pse_900,bench_hit_completion_latency_ns,18
mopti_pse_900,bench_hit_interval_cycles,2
mopti_pse_900,bench_hit_interval_port_cycles,1.999
mopti_pse_900,bench_hit_latency_port_cycles,10.55
mopti_pse_900,bench_hol_wait_cycles,607.2
mopti_pse_900,bench_miss_interval_2m_cycles,3.329
mopti_pse_900,bench_miss_interval_at_port_cycles,3.543
mopti_pse_900,bench_miss_interval_cycles,3.329
mopti_pse_900,bench_tracker_depth,48
mopti_pse_900,bench_tracker_fill_reads,48
mopti_pse_900,bench_virus_from_ns,359.4
mopti_pse_900,bench_virus_mean_reads_outstanding,44.33
mopti_pse_900,bench_virus_miss_interval_cycles,2.251
mopti_pse_900,bench_virus_to_ns,25358.7
mopti_pse_900,bench_workload_core_cycles,54280
mopti_pse_900,bench_workload_from_ns,698.1
mopti_pse_900,bench_workload_to_ns,68548.1
mopti_pse_900,cell_area_um2,14746.8
mopti_pse_900,core_area_um2,28613.1
mopti_pse_900,die_area_um2,29386.6
mopti_pse_900,excepted_endpoints,69938
mopti_pse_900,exceptions,18
mopti_pse_900,hold_slack_ns,0.013855
mopti_pse_900,max_delays_ns,11
mopti_pse_900,miss_interval_times_depth,170.064
mopti_pse_900,period_ns,1.111
mopti_pse_900,power_mw,66.7815
mopti_pse_900,setup_slack_ns,0.046107
mopti_pse_900,synth_cells,67868
mopti_pse_900,timed_endpoints,153313
mopti_pse_900,wire_length_um,891754
mopti_pse_900_eco1,bench_bist_ns,4144.3
mopti_pse_900_eco1,bench_conflict_release_cycles,6
mopti_pse_900_eco1,bench_error_burst_counted,48
mopti_pse_900_eco1,bench_hit_completion_latency_ns,18
mopti_pse_900_eco1,bench_hit_interval_cycles,2
mopti_pse_900_eco1,bench_hit_interval_port_cycles,1.999
mopti_pse_900_eco1,bench_hit_latency_port_cycles,10.55
mopti_pse_900_eco1,bench_hol_wait_cycles,572.8
mopti_pse_900_eco1,bench_miss_interval_2m_cycles,3.329
mopti_pse_900_eco1,bench_miss_interval_at_port_cycles,3.543
mopti_pse_900_eco1,bench_miss_interval_cycles,3.329
mopti_pse_900_eco1,bench_tracker_depth,48
mopti_pse_900_eco1,bench_tracker_fill_reads,48
mopti_pse_900_eco1,bench_virus_from_ns,359.4
mopti_pse_900_eco1,bench_virus_mean_reads_outstanding,44.33
mopti_pse_900_eco1,bench_virus_miss_interval_cycles,2.251
mopti_pse_900_eco1,bench_virus_to_ns,25358.7
mopti_pse_900_eco1,bench_workload_core_cycles,54709
mopti_pse_900_eco1,bench_workload_from_ns,698.1
mopti_pse_900_eco1,bench_workload_to_ns,69084.4
mopti_pse_900_eco1,cell_area_um2,9645.12
mopti_pse_900_eco1,core_area_um2,28613.1
mopti_pse_900_eco1,die_area_um2,29386.6
mopti_pse_900_eco1,excepted_endpoints,41435
mopti_pse_900_eco1,exceptions,18
mopti_pse_900_eco1,hold_slack_ns,0.012132
mopti_pse_900_eco1,max_delays_ns,11
mopti_pse_900_eco1,miss_interval_times_depth,159.792
mopti_pse_900_eco1,period_ns,1.111
mopti_pse_900_eco1,power_mw,61.3808
mopti_pse_900_eco1,setup_slack_ns,0.02692
mopti_pse_900_eco1,synth_cells,47031
mopti_pse_900_eco1,timed_endpoints,87040
mopti_pse_900_eco1,wire_length_um,654691
mopti_pse_eco1,bench_bist_ns,4144.3
mopti_pse_eco1,bench_conflict_release_cycles,6
mopti_pse_eco1,bench_error_burst_counted,48
mopti_pse_eco1,bench_hit_completion_latency_ns,18
mopti_pse_eco1,bench_hit_interval_cycles,2
mopti_pse_eco1,bench_hit_interval_port_cycles,1.999
mopti_pse_eco1,bench_hit_latency_port_cycles,10.55
mopti_pse_eco1,bench_hol_wait_cycles,572.8
mopti_pse_eco1,bench_miss_interval_2m_cycles,3.329
mopti_pse_eco1,bench_miss_interval_at_port_cycles,3.543
mopti_pse_eco1,bench_miss_interval_cycles,3.329
mopti_pse_eco1,bench_tracker_depth,48
mopti_pse_eco1,bench_tracker_fill_reads,48
mopti_pse_eco1,bench_virus_from_ns,359.4
mopti_pse_eco1,bench_virus_mean_reads_outstanding,44.33
mopti_pse_eco1,bench_virus_miss_interval_cycles,2.251
mopti_pse_eco1,bench_virus_to_ns,25358.7
mopti_pse_eco1,bench_workload_core_cycles,54709
mopti_pse_eco1,bench_workload_from_ns,698.1
mopti_pse_eco1,bench_workload_to_ns,69084.4
mopti_pse_eco1,cell_area_um2,9550.6
mopti_pse_eco1,core_area_um2,28613.1
mopti_pse_eco1,die_area_um2,29386.6
mopti_pse_eco1,excepted_endpoints,41435
mopti_pse_eco1,exceptions,18
mopti_pse_eco1,hold_slack_ns,0.010694
mopti_pse_eco1,max_delays_ns,11
mopti_pse_eco1,miss_interval_times_depth,159.792
mopti_pse_eco1,period_ns,1.25
mopti_pse_eco1,power_mw,55.3957
mopti_pse_eco1,setup_slack_ns,0.066409
mopti_pse_eco1,synth_cells,47031
mopti_pse_eco1,timed_endpoints,87078
mopti_pse_eco1,wire_length_um,619809
