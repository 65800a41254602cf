name,figure,value
mps_cluster,bench_cluster_records_per_cycle,8
mps_cluster,bench_event_latency_cycles,10
mps_cluster,bench_partition_records_per_cycle,2
mps_cluster,bench_workload_window_end_ns,4891
mps_cluster,bench_workload_window_start_ns,1361.51
mps_cluster,cell_area_um2,3187.38
mps_cluster,core_area_um2,104401
mps_cluster,die_area_um2,105817
mps_cluster,excepted_endpoints,1151
mps_cluster,exceptions,9
mps_cluster,hold_slack_ns,0.009531
mps_cluster,max_delays_ns,2.1765
mps_cluster,period_ns,1.1765
mps_cluster,power_mw,85.7309
mps_cluster,setup_slack_ns,0.232598
mps_cluster,synth_cells,13031
mps_cluster,timed_endpoints,26513
mps_cluster,wire_length_um,296950
mps_cluster_1ghz,bench_cluster_records_per_cycle,8
mps_cluster_1ghz,bench_event_latency_cycles,10
mps_cluster_1ghz,bench_partition_records_per_cycle,2
mps_cluster_1ghz,bench_workload_window_end_ns,4157.25
mps_cluster_1ghz,bench_workload_window_start_ns,1157.25
mps_cluster_1ghz,cell_area_um2,3187.38
mps_cluster_1ghz,core_area_um2,104401
mps_cluster_1ghz,die_area_um2,105817
mps_cluster_1ghz,excepted_endpoints,1151
mps_cluster_1ghz,exceptions,9
mps_cluster_1ghz,hold_slack_ns,0.009531
mps_cluster_1ghz,max_delays_ns,1
mps_cluster_1ghz,period_ns,1
mps_cluster_1ghz,power_mw,100.935
mps_cluster_1ghz,setup_slack_ns,0.056098
mps_cluster_1ghz,synth_cells,13031
mps_cluster_1ghz,timed_endpoints,26513
mps_cluster_1ghz,wire_length_um,296950
mps_cluster_8bank,bench_cluster_records_per_cycle,8
mps_cluster_8bank,bench_event_latency_cycles,10
mps_cluster_8bank,bench_partition_records_per_cycle,2
mps_cluster_8bank,bench_workload_window_end_ns,4891
mps_cluster_8bank,bench_workload_window_start_ns,1361.51
mps_cluster_8bank,cell_area_um2,3354.92
mps_cluster_8bank,core_area_um2,162633
mps_cluster_8bank,die_area_um2,164411
mps_cluster_8bank,excepted_endpoints,1151
mps_cluster_8bank,exceptions,9
mps_cluster_8bank,hold_slack_ns,0.008465
mps_cluster_8bank,max_delays_ns,2.1765
mps_cluster_8bank,period_ns,1.1765
mps_cluster_8bank,power_mw,140.241
mps_cluster_8bank,setup_slack_ns,0.067337
mps_cluster_8bank,synth_cells,12937
mps_cluster_8bank,timed_endpoints,26518
mps_cluster_8bank,wire_length_um,329685
mps_cluster_recovered,bench_cluster_records_per_cycle,8
mps_cluster_recovered,bench_event_latency_cycles,10
mps_cluster_recovered,bench_partition_records_per_cycle,2
mps_cluster_recovered,bench_workload_window_end_ns,4891
mps_cluster_recovered,bench_workload_window_start_ns,1361.51
mps_cluster_recovered,cell_area_um2,3306.85
mps_cluster_recovered,core_area_um2,104401
mps_cluster_recovered,die_area_um2,105817
mps_cluster_recovered,excepted_endpoints,1151
mps_cluster_recovered,exceptions,9
mps_cluster_recovered,hold_slack_ns,0.002168
mps_cluster_recovered,max_delays_ns,2.1765
mps_cluster_recovered,period_ns,1.1765
mps_cluster_recovered,power_mw,85.4014
mps_cluster_recovered,setup_slack_ns,0.146817
mps_cluster_recovered,synth_cells,13022
mps_cluster_recovered,timed_endpoints,26518
mps_cluster_recovered,wire_length_um,309443
mps_cluster_recovered_1ghz,bench_cluster_records_per_cycle,8
mps_cluster_recovered_1ghz,bench_event_latency_cycles,10
mps_cluster_recovered_1ghz,bench_partition_records_per_cycle,2
mps_cluster_recovered_1ghz,bench_workload_window_end_ns,4157.25
mps_cluster_recovered_1ghz,bench_workload_window_start_ns,1157.25
mps_cluster_recovered_1ghz,cell_area_um2,3306.85
mps_cluster_recovered_1ghz,core_area_um2,104401
mps_cluster_recovered_1ghz,die_area_um2,105817
mps_cluster_recovered_1ghz,excepted_endpoints,1151
mps_cluster_recovered_1ghz,exceptions,9
mps_cluster_recovered_1ghz,hold_slack_ns,0.002168
mps_cluster_recovered_1ghz,max_delays_ns,1
mps_cluster_recovered_1ghz,period_ns,1
mps_cluster_recovered_1ghz,power_mw,100.561
mps_cluster_recovered_1ghz,setup_slack_ns,0.101864
mps_cluster_recovered_1ghz,synth_cells,13022
mps_cluster_recovered_1ghz,timed_endpoints,26518
mps_cluster_recovered_1ghz,wire_length_um,309443
mps_partition,bench_cluster_records_per_cycle,8
mps_partition,bench_event_latency_cycles,10
mps_partition,bench_partition_records_per_cycle,2
mps_partition,bench_workload_window_end_ns,4891
mps_partition,bench_workload_window_start_ns,1361.51
mps_partition,cell_area_um2,5318.36
mps_partition,core_area_um2,15423.8
mps_partition,die_area_um2,15997.7
mps_partition,excepted_endpoints,0
mps_partition,exceptions,2
mps_partition,hold_slack_ns,0.006971
mps_partition,period_ns,1.1765
mps_partition,power_mw,19.1142
mps_partition,setup_slack_ns,0.154177
mps_partition,synth_cells,26708
mps_partition,timed_endpoints,38025
mps_partition,wire_length_um,286602
mps_partition_1ghz,bench_cluster_records_per_cycle,8
mps_partition_1ghz,bench_event_latency_cycles,10
mps_partition_1ghz,bench_partition_records_per_cycle,2
mps_partition_1ghz,bench_workload_window_end_ns,4157.25
mps_partition_1ghz,bench_workload_window_start_ns,1157.25
mps_partition_1ghz,cell_area_um2,5318.36
mps_partition_1ghz,core_area_um2,15423.8
mps_partition_1ghz,die_area_um2,15997.7
mps_partition_1ghz,excepted_endpoints,0
mps_partition_1ghz,exceptions,2
mps_partition_1ghz,hold_slack_ns,0.006971
mps_partition_1ghz,period_ns,1
mps_partition_1ghz,power_mw,22.507
mps_partition_1ghz,setup_slack_ns,0.021398
mps_partition_1ghz,synth_cells,26708
mps_partition_1ghz,timed_endpoints,38025
mps_partition_1ghz,wire_length_um,286602
mps_partition_8bank,bench_cluster_records_per_cycle,8
mps_partition_8bank,bench_event_latency_cycles,10
mps_partition_8bank,bench_partition_records_per_cycle,2
mps_partition_8bank,bench_workload_window_end_ns,4891
mps_partition_8bank,bench_workload_window_start_ns,1361.51
mps_partition_8bank,cell_area_um2,9116.83
mps_partition_8bank,core_area_um2,26770.6
mps_partition_8bank,die_area_um2,27524.7
mps_partition_8bank,excepted_endpoints,0
mps_partition_8bank,exceptions,2
mps_partition_8bank,hold_slack_ns,0.005559
mps_partition_8bank,period_ns,1.1765
mps_partition_8bank,power_mw,32.7179
mps_partition_8bank,setup_slack_ns,0.054384
mps_partition_8bank,synth_cells,44757
mps_partition_8bank,timed_endpoints,65253
mps_partition_8bank,wire_length_um,558273
mps_partition_recovered,bench_cluster_records_per_cycle,8
mps_partition_recovered,bench_event_latency_cycles,10
mps_partition_recovered,bench_partition_records_per_cycle,2
mps_partition_recovered,bench_workload_window_end_ns,4891
mps_partition_recovered,bench_workload_window_start_ns,1361.51
mps_partition_recovered,cell_area_um2,5318.36
mps_partition_recovered,core_area_um2,15423.8
mps_partition_recovered,die_area_um2,15997.7
mps_partition_recovered,excepted_endpoints,0
mps_partition_recovered,exceptions,2
mps_partition_recovered,hold_slack_ns,0.006971
mps_partition_recovered,period_ns,1.1765
mps_partition_recovered,power_mw,19.058
mps_partition_recovered,setup_slack_ns,0.130116
mps_partition_recovered,synth_cells,26708
mps_partition_recovered,timed_endpoints,38025
mps_partition_recovered,wire_length_um,286602
mps_partition_recovered_1ghz,bench_cluster_records_per_cycle,8
mps_partition_recovered_1ghz,bench_event_latency_cycles,10
mps_partition_recovered_1ghz,bench_partition_records_per_cycle,2
mps_partition_recovered_1ghz,bench_workload_window_end_ns,4157.25
mps_partition_recovered_1ghz,bench_workload_window_start_ns,1157.25
mps_partition_recovered_1ghz,cell_area_um2,5318.36
mps_partition_recovered_1ghz,core_area_um2,15423.8
mps_partition_recovered_1ghz,die_area_um2,15997.7
mps_partition_recovered_1ghz,excepted_endpoints,0
mps_partition_recovered_1ghz,exceptions,2
mps_partition_recovered_1ghz,hold_slack_ns,0.006971
mps_partition_recovered_1ghz,period_ns,1
mps_partition_recovered_1ghz,power_mw,22.4448
mps_partition_recovered_1ghz,setup_slack_ns,0.021406
mps_partition_recovered_1ghz,synth_cells,26708
mps_partition_recovered_1ghz,timed_endpoints,38025
mps_partition_recovered_1ghz,wire_length_um,286602
