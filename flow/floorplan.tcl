# Harbor-EQ floorplan

source flow/settings.tcl
set_thread_count $threads

# Read the kit and the netlist
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $netlist
link_design $design

# Size the die and the core
source $build_dir/floorplan_data.tcl
initialize_floorplan -site CoreSite -die_area $die_area -core_area $core_area

# Put the tracks on the cells' grid
# The kit's own tracks miss the cells' pin grid, so Metal1 to Metal5 take 0.48 um across and 0.42 um along.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Place the macros
set block [ord::get_db_block]
foreach place $macro_places {
  lassign $place name x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# Block the halos
set dbu [$block getDbUnitsPerMicron]
proc to_dbu {box} {
  global dbu
  lmap value $box {expr {round($value * $dbu)}}
}
foreach box $halo_boxes {
  odb::dbBlockage_create $block {*}[to_dbu $box]
}

# Thin out the channel mouths
foreach box $mouth_boxes {
  set mouth [odb::dbBlockage_create $block {*}[to_dbu $box]]
  $mouth setMaxDensity $mouth_density
}

# Cut the rows under the macros
cut_rows -halo_width_x $halo_other_side -halo_width_y $halo_other_side

# Place the pins
foreach place $pin_places {
  lassign $place name layer x y
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}

# Swap the flops for their scan twins
source flow/scan_swap.tcl

# Save the stage
write_db $build_dir/1_floorplan.odb
write_def $build_dir/1_floorplan.def
