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
bfe_slice,cell_area_um2,2818.72
bfe_slice,core_area_um2,6200.66
bfe_slice,die_area_um2,13291.8
bfe_slice,die_aspect,1
bfe_slice,excepted_endpoints,336
bfe_slice,exceptions,7
bfe_slice,hold_slack_ns,0.009258
bfe_slice,max_delays_ns,1
bfe_slice,period_ns,1
bfe_slice,power_mw,26.4314
bfe_slice,setup_slack_ns,0.198128
bfe_slice,synth_cells,12572
bfe_slice,timed_endpoints,16646
bfe_slice,wire_length_um,148928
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
bfe_top,cell_area_um2,8463.54
bfe_top,core_area_um2,118576
bfe_top,die_area_um2,120100
bfe_top,die_aspect,1.5
bfe_top,excepted_endpoints,1236
bfe_top,exceptions,11
bfe_top,hold_slack_ns,0.006584
bfe_top,max_delays_ns,11
bfe_top,period_ns,1
bfe_top,power_mw,124.916
bfe_top,setup_slack_ns,0.052574
bfe_top,synth_cells,20997
bfe_top,timed_endpoints,37538
bfe_top,wire_length_um,668143
