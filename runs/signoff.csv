name,figure,value
bfe_slice,bench_after_ready_last_accept_cycle,83
bfe_slice,bench_after_ready_taken,10
bfe_slice,bench_alternate_even_last_accept_cycle,75
bfe_slice,bench_alternate_even_taken,10
bfe_slice,bench_alternate_odd_last_accept_cycle,75
bfe_slice,bench_alternate_odd_taken,10
bfe_slice,bench_cycles_per_bitstring,8
bfe_slice,bench_first_replica_latency,27
bfe_slice,bench_idle_first_replica_latency,27
bfe_slice,bench_idle_ready_after_packets_low_cycles,0
bfe_slice,bench_idle_ready_low_cycles,0
bfe_slice,bench_lane_banks_cycles_per_bitstring,8
bfe_slice,bench_lane_banks_expected_cycles,8
bfe_slice,bench_replay_cycles_per_bitstring,19
bfe_slice,bench_replay_expected_cycles,19
bfe_slice,bench_ring_latency_accept_cycles_lost,25
bfe_slice,bench_ring_latency_command_cycles_mean,195
bfe_slice,bench_ring_latency_commands,27
bfe_slice,bench_ring_latency_first_replica_max,28
bfe_slice,bench_ring_latency_limit,28
bfe_slice,bench_ring_latency_packets,832
bfe_slice,bench_ring_latency_quiet_intervals,218
bfe_slice,bench_table_steal_commands,11
bfe_slice,bench_table_steal_cycles,9
bfe_slice,bench_workload_end_ns,46497
bfe_slice,bench_workload_start_ns,38278.5
bfe_slice,cell_area_um2,2834.42
bfe_slice,core_area_um2,6200.66
bfe_slice,die_area_um2,13291.8
bfe_slice,die_aspect,1
bfe_slice,excepted_endpoints,336
bfe_slice,exceptions,7
bfe_slice,hold_slack_ns,0.009036
bfe_slice,max_delays_ns,1
bfe_slice,period_ns,1
bfe_slice,power_mw,26.5276
bfe_slice,setup_slack_ns,0.144723
bfe_slice,synth_cells,12629
bfe_slice,timed_endpoints,16652
bfe_slice,wire_length_um,151624
bfe_top,bench_after_ready_last_accept_cycle,83
bfe_top,bench_after_ready_taken,10
bfe_top,bench_alternate_even_last_accept_cycle,75
bfe_top,bench_alternate_even_taken,10
bfe_top,bench_alternate_odd_last_accept_cycle,75
bfe_top,bench_alternate_odd_taken,10
bfe_top,bench_cycles_per_bitstring,8
bfe_top,bench_first_replica_latency,27
bfe_top,bench_idle_first_replica_latency,27
bfe_top,bench_idle_ready_after_packets_low_cycles,0
bfe_top,bench_idle_ready_low_cycles,0
bfe_top,bench_lane_banks_cycles_per_bitstring,8
bfe_top,bench_lane_banks_expected_cycles,8
bfe_top,bench_replay_cycles_per_bitstring,19
bfe_top,bench_replay_expected_cycles,19
bfe_top,bench_ring_latency_accept_cycles_lost,25
bfe_top,bench_ring_latency_command_cycles_mean,195
bfe_top,bench_ring_latency_commands,27
bfe_top,bench_ring_latency_first_replica_max,28
bfe_top,bench_ring_latency_limit,28
bfe_top,bench_ring_latency_packets,832
bfe_top,bench_ring_latency_quiet_intervals,218
bfe_top,bench_table_steal_commands,11
bfe_top,bench_table_steal_cycles,9
bfe_top,bench_workload_end_ns,46497
bfe_top,bench_workload_start_ns,38278.5
bfe_top,cell_area_um2,8369.53
bfe_top,core_area_um2,118576
bfe_top,die_area_um2,120100
bfe_top,die_aspect,1.5
bfe_top,excepted_endpoints,1236
bfe_top,exceptions,11
bfe_top,hold_slack_ns,0.009304
bfe_top,max_delays_ns,11
bfe_top,period_ns,1
bfe_top,power_mw,125.794
bfe_top,setup_slack_ns,0.079574
bfe_top,synth_cells,21180
bfe_top,timed_endpoints,37562
bfe_top,wire_length_um,664675
