name,figure,value
harbor_eq,bench_current_taps_packets,2
harbor_eq,bench_drain_cycles_per_bit,10
harbor_eq,bench_held_off_cycles,594
harbor_eq,bench_held_off_longest_cycles,449
harbor_eq,bench_held_off_samples,89
harbor_eq,bench_held_off_spells,20
harbor_eq,bench_peak_end_ns,294117
harbor_eq,bench_peak_start_ns,252256
harbor_eq,bench_revision,1
harbor_eq,bench_solve_cycles,33237
harbor_eq,bench_solver_lanes,3
harbor_eq,bench_source_backlog_samples,57
harbor_eq,cell_area_um2,2.86944e+06
harbor_eq,core_area_um2,5.59633e+06
harbor_eq,die_area_um2,5.70144e+06
harbor_eq,die_aspect_ratio,1.49286
harbor_eq,excepted_endpoints,13428
harbor_eq,exceptions,14
harbor_eq,hold_slack_ns,0.062115
harbor_eq,max_delays_ns,55.5
harbor_eq,period_ns,6.45
harbor_eq,power_mw,148.956
harbor_eq,setup_slack_ns,0.164409
harbor_eq,solve_bound_ratio,1.8465
harbor_eq,synth_cells,123359
harbor_eq,timed_endpoints,166093
harbor_eq,wire_length_um,9.14434e+06
harbor_eq_eco,bench_drain_cycles_per_bit,10
harbor_eq_eco,bench_peak_end_ns,294117
harbor_eq_eco,bench_peak_start_ns,252256
harbor_eq_eco,bench_revision,1
harbor_eq_eco,bench_solve_cycles,17187
harbor_eq_eco,bench_solver_lanes,3
harbor_eq_eco,cell_area_um2,2.87399e+06
harbor_eq_eco,core_area_um2,5.59633e+06
harbor_eq_eco,die_area_um2,5.70144e+06
harbor_eq_eco,die_aspect_ratio,1.49286
harbor_eq_eco,excepted_endpoints,13450
harbor_eq_eco,exceptions,14
harbor_eq_eco,hold_slack_ns,0.047326
harbor_eq_eco,max_delays_ns,55.5
harbor_eq_eco,period_ns,6.45
harbor_eq_eco,power_mw,147.953
harbor_eq_eco,setup_slack_ns,0.145141
harbor_eq_eco,solve_bound_ratio,0.954833
harbor_eq_eco,synth_cells,123353
harbor_eq_eco,timed_endpoints,166086
harbor_eq_eco,wire_length_um,9.15338e+06
