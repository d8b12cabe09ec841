name,figure,value
harbor_eq,bench_drain_cycles_per_bit,10
harbor_eq,bench_peak_end_ns,294117
harbor_eq,bench_peak_start_ns,252256
harbor_eq,bench_solve_cycles,17187
harbor_eq,bench_solver_lanes,3
harbor_eq,cell_area_um2,2.85328e+06
harbor_eq,core_area_um2,5.59633e+06
harbor_eq,die_area_um2,5.70144e+06
harbor_eq,excepted_endpoints,13440
harbor_eq,exceptions,14
harbor_eq,hold_slack_ns,0.035015
harbor_eq,max_delays_ns,55.5
harbor_eq,period_ns,6.45
harbor_eq,power_mw,148.822
harbor_eq,setup_slack_ns,-0.320926
harbor_eq,solve_bound_ratio,0.954833
harbor_eq,synth_cells,123253
harbor_eq,timed_endpoints,166075
harbor_eq,wire_length_um,8.96175e+06
