name,figure,value
dfa_front,bench_cycles,13251
dfa_front,bench_hit_latency_cycles,6
dfa_front,bench_loop_cycles_per_byte,4
dfa_front,bench_walk_bytes_per_cycle,3.988
dfa_front,bench_walk_bytes_per_cycle_continuations,2.79
dfa_front,bench_workload_end_ns,14066.2
dfa_front,bench_workload_start_ns,10496.7
dfa_front,cell_area_um2,4691.71
dfa_front,core_area_um2,13956.2
dfa_front,die_area_um2,14476.8
dfa_front,excepted_endpoints,0
dfa_front,exceptions,2
dfa_front,hold_slack_ns,0.010484
dfa_front,period_ns,1.111
dfa_front,power_mw,14.2706
dfa_front,setup_slack_ns,0.00452
dfa_front,synth_cells,25997
dfa_front,timed_endpoints,22976
dfa_front,wire_length_um,406398
dfa_top,bench_cycles,13251
dfa_top,bench_hit_latency_cycles,6
dfa_top,bench_loop_cycles_per_byte,4
dfa_top,bench_walk_bytes_per_cycle,3.988
dfa_top,bench_walk_bytes_per_cycle_continuations,2.79
dfa_top,bench_workload_end_ns,14066.2
dfa_top,bench_workload_start_ns,10496.7
dfa_top,cell_area_um2,4605.05
dfa_top,core_area_um2,106543
dfa_top,die_area_um2,108448
dfa_top,excepted_endpoints,359
dfa_top,exceptions,17
dfa_top,hold_slack_ns,0.010028
dfa_top,max_delays_ns,1.111
dfa_top,multicycles,5
dfa_top,period_ns,1.111
dfa_top,power_mw,136.733
dfa_top,setup_slack_ns,0.023405
dfa_top,synth_cells,21586
dfa_top,timed_endpoints,29153
dfa_top,wire_length_um,581164
dfa_walker,bench_cycles,13251
dfa_walker,bench_hit_latency_cycles,6
dfa_walker,bench_loop_cycles_per_byte,4
dfa_walker,bench_walk_bytes_per_cycle,3.988
dfa_walker,bench_walk_bytes_per_cycle_continuations,2.79
dfa_walker,bench_workload_end_ns,14066.2
dfa_walker,bench_workload_start_ns,10496.7
dfa_walker,cell_area_um2,4251.05
dfa_walker,core_area_um2,17585.2
dfa_walker,die_area_um2,18164.3
dfa_walker,excepted_endpoints,0
dfa_walker,exceptions,2
dfa_walker,hold_slack_ns,0.010277
dfa_walker,period_ns,1.111
dfa_walker,power_mw,26.9381
dfa_walker,setup_slack_ns,0.016923
dfa_walker,synth_cells,27004
dfa_walker,timed_endpoints,19514
dfa_walker,wire_length_um,344828
