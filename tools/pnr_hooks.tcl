# Router forms of the flow's steps

proc place_global {density seed} {
  global_placement -timing_driven -routability_driven -density $density -random_seed $seed
}

# Bound the skew, which the tree builder otherwise spends on timing
proc build_clock_tree {max_skew args} {
  clock_tree_synthesis {*}$args -max_skew $max_skew
}

proc repair_macro_clock_pins {} {
  repair_macro_clock_slew
}

proc trial_begin {} {
  begin_trial
}

proc trial_undo {} {
  end_trial -undo
}

# Stop a route that does not converge
proc route_in_detail {drc_file seconds} {
  detailed_route -output_drc $drc_file -or_seed 1 -droute_time_limit $seconds -verbose 1
}

proc check_routes {drc_file} {
  detailed_route -check_only -output_drc $drc_file
}

proc extract_for_timing {rules} {
  extract_parasitics -for_timing -ext_model_file $rules
}

# A per cent of period is worth 20 of area, where the default weighs area more
proc favour_timing_over_area {} {
  set_opt_config -area_per_period 20
}
