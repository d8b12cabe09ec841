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
# The rails are drawn as straps on the row edges, VSS on even edges and VDD on odd ones, and an offset places a strap's centre line.
# Each Metal5 strap runs along the middle of a row, clear of the rails, because pdngen drops a rail whose
# stacks to TopMetal1 a Metal5 strap would cover, and a via between parallel wires would wall off Metal2 to Metal4.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_width [expr {([$core xMax] - [$core xMin]) / double($dbu)}]
define_pdn_grid -name core -voltage_domains CORE -starts_with GROUND
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -pitch [expr {2 * $row_height}] \
  -offset 0 -spacing [expr {$row_height - $rail_width}] -allow_out_of_core
add_pdn_stripe -grid core -layer Metal5 -width $metal5_width -pitch $metal5_pitch \
  -offset [expr {$row_height / 2.0}] -spacing [expr {$row_height - $metal5_width}] -starts_with GROUND

# Lay the TopMetal1 straps
# Three wide pairs of straps take the chip's feed, each pair centred on an odd sixth of the core width,
# so that no cell of either net lies more than a sixth of the width from its nearest feed.
# Narrow straps between them feed every rail and tie the Metal5 straps together.
set core_x [expr {[$core xMin] / double($dbu)}]
set feeds {}
set pair_half [expr {$topmetal1_width / 2.0 + $topmetal1_tie_gap}]
for {set i 0} {$i < $topmetal1_straps} {incr i} {
  lappend feeds VDD [expr {(2 * $i + 1) * $core_width / 6.0 - $pair_half}]
  lappend feeds VSS [expr {(2 * $i + 1) * $core_width / 6.0 + $pair_half}]
}
set straps {}
foreach {net centre} $feeds {
  lappend straps $net $centre $topmetal1_width
}

# Move a tie of the other net that would touch a feed strap to just beside it, and drop one of the same net.
set clearance [expr {($topmetal1_width + $topmetal1_tie_width) / 2.0 + $topmetal1_tie_gap}]
for {set x [expr {$topmetal1_tie_pitch / 4.0}]} {$x < $core_width} {set x [expr {$x + $topmetal1_tie_pitch / 2.0}]} {
  set net [expr {round(($x - $topmetal1_tie_pitch / 4.0) / ($topmetal1_tie_pitch / 2.0)) % 2 ? "VSS" : "VDD"}]
  set centre $x
  foreach {feed_net feed_centre} $feeds {
    if {abs($x - $feed_centre) < $clearance} {
      set centre [expr {$feed_net eq $net ? -1 : $feed_centre + ($x < $feed_centre ? -$clearance : $clearance)}]
    }
  }
  # The generator takes a strap whose centre lies within one width of the core's east edge for one that leaves the core.
  if {$centre - $topmetal1_tie_width / 2.0 > 0 && $centre + $topmetal1_tie_width < $core_width} {
    lappend straps $net $centre $topmetal1_tie_width
  }
}
# Add a tie wherever a stretch of rows between macros would have no strap of a net
# A strap that overlaps the stretch by a tie's width already reaches its rails.
set stretches {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set stretch [list [expr {[$box xMin] / double($dbu) - $core_x}] [expr {[$box xMax] / double($dbu) - $core_x}]]
  if {[lsearch -exact $stretches $stretch] < 0} {
    lappend stretches $stretch
  }
}
foreach stretch $stretches {
  lassign $stretch left right
  foreach net {VDD VSS} {
    set covered 0
    foreach {strap_net centre width} $straps {
      set overlap [expr {min($centre + $width / 2.0, $right) - max($centre - $width / 2.0, $left)}]
      if {$strap_net eq $net && $overlap >= $topmetal1_tie_width} {
        set covered 1
      }
    }
    if {$covered} {
      continue
    }
    set found 0
    set last [expr {min($right - $topmetal1_tie_width / 2.0, $core_width - $topmetal1_tie_width)}]
    for {set centre [expr {$left + $topmetal1_tie_width / 2.0}]} {$centre <= $last} {set centre [expr {$centre + $site_width}]} {
      set clear 1
      foreach {strap_net strap_centre width} $straps {
        if {abs($centre - $strap_centre) < ($width + $topmetal1_tie_width) / 2.0 + $topmetal1_tie_gap} {
          set clear 0
        }
      }
      if {$clear} {
        set found 1
        break
      }
    }
    if {!$found} {
      error "power grid: no room for a $net tie in the rows from [expr {$left + $core_x}] to [expr {$right + $core_x}]"
    }
    puts "power grid: $net tie added at [format %.2f [expr {$centre + $core_x}]] for the rows from [format %.2f [expr {$left + $core_x}]] to [format %.2f [expr {$right + $core_x}]]"
    lappend straps $net $centre $topmetal1_tie_width
  }
}

foreach {net centre width} $straps {
  add_pdn_stripe -grid core -layer TopMetal1 -width $width -pitch $core_width -offset $centre \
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
