# Harbor-EQ power grid

source flow/settings.tcl
set_thread_count $threads

# Read the floorplan
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_db $build_dir/1_floorplan.odb

# Join the supply pins to their nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay the rails and the Metal5 straps
# Rails and Metal5 straps run in parallel, and pdngen's channel repair takes every rail between two Metal5 straps
# for a gap, so the rails are drawn as straps on the row edges, VSS on even edges and VDD on odd ones.
# Each Metal5 strap is centred on a rail of its own net.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_width [expr {([$core xMax] - [$core xMin]) / double($dbu)}]
define_pdn_grid -name core -voltage_domains CORE -starts_with GROUND
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -pitch [expr {2 * $row_height}] \
  -offset [expr {-$rail_width / 2.0}] -spacing [expr {$row_height - $rail_width}] -allow_out_of_core
set metal5_offset [expr {2 * $row_height - $metal5_width / 2.0}]
set metal5_spacing [expr {3 * $row_height - $metal5_width}]
add_pdn_stripe -grid core -layer Metal5 -width $metal5_width -pitch $metal5_pitch \
  -offset $metal5_offset -spacing $metal5_spacing -starts_with GROUND

# Lay the TopMetal1 straps
# Three wide straps a net take the chip's feed, at odd twelfths of the core width, VDD and VSS in turn.
# Narrow straps between them tie every rail to the Metal5 straps. Rails and Metal5 run in parallel, and a
# via between parallel wires is drawn as one array whose landing metal would wall off Metal2 to Metal4.
set core_x [expr {[$core xMin] / double($dbu)}]
set feeds {}
for {set i 0} {$i < $topmetal1_straps} {incr i} {
  lappend feeds VDD [expr {(4 * $i + 1) * $core_width / 12.0}]
  lappend feeds VSS [expr {(4 * $i + 3) * $core_width / 12.0}]
}
set straps {}
foreach {net centre} $feeds {
  lappend straps $net $centre $topmetal1_width
}
for {set x [expr {$topmetal1_tie_pitch / 4.0}]} {$x < $core_width} {set x [expr {$x + $topmetal1_tie_pitch / 2.0}]} {
  set net [expr {round(($x - $topmetal1_tie_pitch / 4.0) / ($topmetal1_tie_pitch / 2.0)) % 2 ? "VSS" : "VDD"}]
  set clear 1
  foreach {feed_net centre} $feeds {
    if {abs($x - $centre) < ($topmetal1_width + $topmetal1_tie_width) / 2.0 + $topmetal1_tie_pitch / 4.0} {
      set clear 0
    }
  }
  if {$clear && $x + $topmetal1_tie_width / 2.0 < $core_width} {
    lappend straps $net $x $topmetal1_tie_width
  }
}
foreach {net centre width} $straps {
  add_pdn_stripe -grid core -layer TopMetal1 -width $width -pitch $core_width -offset [expr {$centre - $width / 2.0}] \
    -number_of_straps 1 -nets $net
}
# Keep the stacks from the rails narrow, so that vertical routes can pass under the wide straps.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $rail_stack_columns

add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Join the macros' Metal4 supply pins to the Metal5 straps above them
define_pdn_grid -macro -name macros -cells [list $buffer_macro $matrix_macro] -grid_over_boundary
add_pdn_connect -grid macros -layers {Metal4 Metal5}

pdngen -dont_add_pins -skip_trim

# Make the feed straps the block's supply pins and write the feed points
# The chip's TopMetal2 straps cross the block at a quarter and three quarters of its height and drop onto each feed strap.
set die [$block getDieArea]
set topmetal1 [[ord::get_db_tech] findLayer TopMetal1]
set sources [open $build_dir/power_sources.toml w]
puts $sources "# Feed points, written by flow/pdn.tcl"
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  set points {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [$shape getTechLayer] ne $topmetal1} {
        continue
      }
      if {[$shape getDX] < round($topmetal1_width * $dbu)} {
        continue
      }
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $topmetal1 [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      $pin setPlacementStatus FIRM
      set x [expr {([$shape xMin] + [$shape xMax]) / 2.0 / $dbu}]
      foreach share $feed_rows {
        set y [expr {([$die yMin] + $share * ([$die yMax] - [$die yMin])) / double($dbu)}]
        lappend points [format {["TopMetal1", %.2f, %.2f]} $x $y]
      }
    }
  }
  if {[llength $points] != 2 * $topmetal1_straps} {
    error "power grid: $net_name has [llength $points] feed points"
  }
  puts $sources "sources.$net_name = \[[join $points {, }]\]"
}
close $sources

# Save the stage
write_db $build_dir/2_pdn.odb
write_def $build_dir/2_pdn.def
