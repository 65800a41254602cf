name,figure,value
mps_partition,bench_cluster_records_per_cycle,8
mps_partition,bench_event_latency_cycles,10
mps_partition,bench_partition_records_per_cycle,2
mps_partition,bench_workload_window_end_ns,4888.93
mps_partition,bench_workload_window_start_ns,1360.93
mps_partition,cell_area_um2,5343.18
mps_partition,core_area_um2,14720.7
mps_partition,die_area_um2,15329.2
mps_partition,excepted_endpoints,0
mps_partition,exceptions,2
mps_partition,hold_slack_ns,0.006153
mps_partition,period_ns,1.1765
mps_partition,power_mw,19.0459
mps_partition,setup_slack_ns,0.028866
mps_partition,synth_cells,25911
mps_partition,timed_endpoints,37968
mps_partition,wire_length_um,280450
