name,figure,value
mps_cluster,bench_cluster_records_per_cycle,8
mps_cluster,bench_event_latency_cycles,10
mps_cluster,bench_partition_records_per_cycle,2
mps_cluster,bench_workload_window_end_ns,4891
mps_cluster,bench_workload_window_start_ns,1361.51
mps_cluster,cell_area_um2,3010.57
mps_cluster,core_area_um2,104401
mps_cluster,die_area_um2,105817
mps_cluster,excepted_endpoints,1151
mps_cluster,exceptions,9
mps_cluster,hold_slack_ns,0.008916
mps_cluster,max_delays_ns,1.1765
mps_cluster,period_ns,1.1765
mps_cluster,power_mw,84.2667
mps_cluster,setup_slack_ns,0.0579
mps_cluster,synth_cells,12925
mps_cluster,timed_endpoints,26513
mps_cluster,wire_length_um,293612
mps_partition,bench_cluster_records_per_cycle,8
mps_partition,bench_event_latency_cycles,10
mps_partition,bench_partition_records_per_cycle,2
mps_partition,bench_workload_window_end_ns,4891
mps_partition,bench_workload_window_start_ns,1361.51
mps_partition,cell_area_um2,5147.96
mps_partition,core_area_um2,15423.8
mps_partition,die_area_um2,15997.7
mps_partition,excepted_endpoints,0
mps_partition,exceptions,2
mps_partition,hold_slack_ns,0.007245
mps_partition,period_ns,1.1765
mps_partition,power_mw,18.9319
mps_partition,setup_slack_ns,0.02046
mps_partition,synth_cells,25875
mps_partition,timed_endpoints,37978
mps_partition,wire_length_um,282662
