# Steps with a plain OpenROAD form

# Place globally
proc place_global {density seed} {
  global_placement -timing_driven -routability_driven -density $density
}

# Build a clock tree, with a skew bound where the tree builder takes one
proc build_clock_tree {max_skew args} {
  clock_tree_synthesis {*}$args
}

# Repair slew at the macro clock pins behind their tree
proc repair_macro_clock_pins {} {
  repair_clock_nets
}

# Try a change and take it back
proc trial_begin {} {
  odb::dbDatabase_beginEco [ord::get_db_block]
}

proc trial_undo {} {
  odb::dbDatabase_undoEco [ord::get_db_block]
}

# Route in detail
proc route_in_detail {drc_file seconds} {
  detailed_route -output_drc $drc_file -or_seed 1 -verbose 1
}

# Check the routed wires without changing them
proc check_routes {drc_file} {
  drt::check_drc -output_file $drc_file
}

# Extract parasitics for timing
proc extract_for_timing {rules} {
  extract_parasitics -ext_model_file $rules
}

# Let repair spend more area for timing, where the step has such a setting
proc favour_timing_over_area {} {
}

# The router's own forms of these steps replace them
if {[info exists ::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)
}
