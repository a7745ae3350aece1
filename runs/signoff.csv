name,figure,value
bfe_slice,bench_cycles_per_bitstring,8
bfe_slice,bench_first_replica_latency,27
bfe_slice,bench_idle_first_replica_latency,27
bfe_slice,bench_lane_banks_cycles_per_bitstring,8
bfe_slice,bench_lane_banks_expected_cycles,8
bfe_slice,bench_replay_cycles_per_bitstring,19
bfe_slice,bench_replay_expected_cycles,19
bfe_slice,bench_table_steal_commands,11
bfe_slice,bench_table_steal_cycles,0
bfe_slice,bench_workload_end_ns,46504
bfe_slice,bench_workload_start_ns,38285.5
bfe_slice,cell_area_um2,2873.41
bfe_slice,core_area_um2,5710.69
bfe_slice,die_area_um2,12615.8
bfe_slice,excepted_endpoints,336
bfe_slice,exceptions,7
bfe_slice,hold_slack_ns,0.01042
bfe_slice,max_delays_ns,1
bfe_slice,period_ns,1
bfe_slice,power_mw,90.6834
bfe_slice,setup_slack_ns,0.184895
bfe_slice,synth_cells,12540
bfe_slice,timed_endpoints,16598
bfe_slice,wire_length_um,144734
bfe_top,bench_cycles_per_bitstring,8
bfe_top,bench_first_replica_latency,27
bfe_top,bench_idle_first_replica_latency,27
bfe_top,bench_lane_banks_cycles_per_bitstring,8
bfe_top,bench_lane_banks_expected_cycles,8
bfe_top,bench_replay_cycles_per_bitstring,19
bfe_top,bench_replay_expected_cycles,19
bfe_top,bench_table_steal_commands,11
bfe_top,bench_table_steal_cycles,0
bfe_top,bench_workload_end_ns,46504
bfe_top,bench_workload_start_ns,38285.5
bfe_top,cell_area_um2,8310.82
bfe_top,core_area_um2,113619
bfe_top,die_area_um2,115110
bfe_top,excepted_endpoints,1232
bfe_top,exceptions,11
bfe_top,hold_slack_ns,0.015381
bfe_top,max_delays_ns,11
bfe_top,period_ns,1
bfe_top,power_mw,382.313
bfe_top,setup_slack_ns,0.06937
bfe_top,synth_cells,20784
bfe_top,timed_endpoints,37390
bfe_top,wire_length_um,615053
