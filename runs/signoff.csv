name,figure,value
mps_cluster,bench_cluster_records_per_cycle,8
mps_cluster,bench_event_latency_cycles,10
mps_cluster,bench_partition_records_per_cycle,2
mps_cluster,bench_workload_window_end_ns,4888.93
mps_cluster,bench_workload_window_start_ns,1360.93
mps_cluster,cell_area_um2,3008.1
mps_cluster,core_area_um2,104401
mps_cluster,die_area_um2,105817
mps_cluster,excepted_endpoints,1151
mps_cluster,exceptions,9
mps_cluster,hold_slack_ns,0.010302
mps_cluster,max_delays_ns,1.1765
mps_cluster,period_ns,1.1765
mps_cluster,power_mw,84.6559
mps_cluster,setup_slack_ns,0.065528
mps_cluster,synth_cells,12900
mps_cluster,timed_endpoints,26513
mps_cluster,wire_length_um,297274
mps_cluster_eco,bench_cluster_records_per_cycle,8
mps_cluster_eco,bench_event_latency_cycles,10
mps_cluster_eco,bench_partition_records_per_cycle,2
mps_cluster_eco,bench_workload_window_end_ns,4888.93
mps_cluster_eco,bench_workload_window_start_ns,1360.93
mps_cluster_eco,cell_area_um2,2867.22
mps_cluster_eco,core_area_um2,104401
mps_cluster_eco,die_area_um2,105817
mps_cluster_eco,excepted_endpoints,1151
mps_cluster_eco,exceptions,9
mps_cluster_eco,hold_slack_ns,0.009846
mps_cluster_eco,max_delays_ns,1.1765
mps_cluster_eco,period_ns,1.1765
mps_cluster_eco,power_mw,84.0263
mps_cluster_eco,setup_slack_ns,0.100937
mps_cluster_eco,synth_cells,12861
mps_cluster_eco,timed_endpoints,26513
mps_cluster_eco,wire_length_um,297502
mps_cluster_metal,bench_cluster_records_per_cycle,8
mps_cluster_metal,bench_event_latency_cycles,10
mps_cluster_metal,bench_partition_records_per_cycle,2
mps_cluster_metal,bench_workload_window_end_ns,4888.93
mps_cluster_metal,bench_workload_window_start_ns,1360.93
mps_cluster_metal,cell_area_um2,3008.1
mps_cluster_metal,core_area_um2,104401
mps_cluster_metal,die_area_um2,105817
mps_cluster_metal,excepted_endpoints,1151
mps_cluster_metal,exceptions,9
mps_cluster_metal,hold_slack_ns,0.010302
mps_cluster_metal,max_delays_ns,1.1765
mps_cluster_metal,period_ns,1.1765
mps_cluster_metal,power_mw,84.7222
mps_cluster_metal,setup_slack_ns,0.065528
mps_cluster_metal,synth_cells,12932
mps_cluster_metal,timed_endpoints,26513
mps_cluster_metal,wire_length_um,297274
mps_partition,bench_cluster_records_per_cycle,8
mps_partition,bench_event_latency_cycles,10
mps_partition,bench_partition_records_per_cycle,2
mps_partition,bench_workload_window_end_ns,4888.93
mps_partition,bench_workload_window_start_ns,1360.93
mps_partition,cell_area_um2,5155.66
mps_partition,core_area_um2,15423.8
mps_partition,die_area_um2,15997.7
mps_partition,excepted_endpoints,0
mps_partition,exceptions,2
mps_partition,hold_slack_ns,0.006397
mps_partition,period_ns,1.1765
mps_partition,power_mw,19.0011
mps_partition,setup_slack_ns,0.040306
mps_partition,synth_cells,25894
mps_partition,timed_endpoints,37978
mps_partition,wire_length_um,280499
mps_partition_eco,bench_cluster_records_per_cycle,8
mps_partition_eco,bench_event_latency_cycles,10
mps_partition_eco,bench_partition_records_per_cycle,2
mps_partition_eco,bench_workload_window_end_ns,4888.93
mps_partition_eco,bench_workload_window_start_ns,1360.93
mps_partition_eco,cell_area_um2,5171.76
mps_partition_eco,core_area_um2,15423.8
mps_partition_eco,die_area_um2,15997.7
mps_partition_eco,excepted_endpoints,0
mps_partition_eco,exceptions,2
mps_partition_eco,hold_slack_ns,0.007313
mps_partition_eco,period_ns,1.1765
mps_partition_eco,power_mw,18.9303
mps_partition_eco,setup_slack_ns,0.044794
mps_partition_eco,synth_cells,25894
mps_partition_eco,timed_endpoints,37978
mps_partition_eco,wire_length_um,287976
mps_partition_metal,bench_cluster_records_per_cycle,8
mps_partition_metal,bench_event_latency_cycles,10
mps_partition_metal,bench_partition_records_per_cycle,2
mps_partition_metal,bench_workload_window_end_ns,4888.93
mps_partition_metal,bench_workload_window_start_ns,1360.93
mps_partition_metal,cell_area_um2,5155.66
mps_partition_metal,core_area_um2,15423.8
mps_partition_metal,die_area_um2,15997.7
mps_partition_metal,excepted_endpoints,0
mps_partition_metal,exceptions,2
mps_partition_metal,hold_slack_ns,0.006634
mps_partition_metal,period_ns,1.1765
mps_partition_metal,power_mw,19.0177
mps_partition_metal,setup_slack_ns,0.040306
mps_partition_metal,synth_cells,25875
mps_partition_metal,timed_endpoints,37978
mps_partition_metal,wire_length_um,281558
