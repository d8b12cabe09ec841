# Harbor-EQ placement

source flow/settings.tcl
source flow/steps.tcl
source flow/parasitics.tcl
set_thread_count $threads

# Read the grid and both corners' libraries
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lib [concat $slow_libs $fast_libs] {
  read_liberty $lib
}
read_db $build_dir/2_pdn.odb

# Read each mode's constraints once for each corner
# A mode per corner lets the macro clock offset differ between the corners.
foreach {mode sdc} $mode_sdcs {
  foreach corner {slow fast} {
    read_sdc -mode ${mode}_$corner $sdc
  }
}
set scenes {}
foreach {mode sdc} $mode_sdcs {
  define_scene ${mode}_slow -mode ${mode}_slow -liberty $slow_libs
  define_scene ${mode}_fast -mode ${mode}_fast -liberty $fast_libs
  lappend scenes ${mode}_slow ${mode}_fast
}
source $platform_dir/setRC.tcl
set_corner_rc $scenes
set_dont_use $dont_use

# Clock the macros early
# The tree will deliver every macro clock pin ahead of the registers, which gives the read path time
# and keeps the input hold at the macros small, so placement is timed with that offset.
set block [ord::get_db_block]
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[string match *CLK [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend macro_clock_pins [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
}
puts "place: [llength $macro_clock_pins] macro clock pins"
foreach {mode sdc} $mode_sdcs {
  set_mode ${mode}_slow
  set_clock_latency -$macro_clock_early_slow $macro_clock_pins
  set_mode ${mode}_fast
  set_clock_latency -$macro_clock_early_fast $macro_clock_pins
}
set_mode func_slow

# Fence the buffer channels
# Only the read registers, collars and clock gates of the two banks that face a channel may stand in it,
# so that the buffer's own queue and read multiplexer don't fill the channel and add to the wires at its mouth.
source $build_dir/floorplan_data.tcl
set dbu [$block getDbUnitsPerMicron]
set fences {}
foreach fence $buffer_fences {
  lassign $fence box prefixes
  set region [odb::dbRegion_create $block "buffer_fence_[llength $fences]"]
  $region setRegionType EXCLUSIVE
  lassign [lmap value $box { expr {round($value * $dbu)} }] x1 y1 x2 y2
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set group [odb::dbGroup_create $region "buffer_fence_[llength $fences]"]
  lappend fences [list $group $x1 $y1 $x2 $y2]
  set members 0
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    foreach prefix $prefixes {
      if {[string first $prefix $name] == 0 && ![[$inst getMaster] isBlock]} {
        $group addInst $inst
        incr members
      }
    }
  }
  puts "place: [$group getName] holds $members cells"
}

# Put each read register beside its macro's read-data pin
# Left to the placer, a matrix bank's read registers stood up to 900 um from the bank beside the logic they
# feed, and repair buffered the read-data nets, of which one drove 70.71 fF against the macro's 64 fF at slow.
# Each register goes in the second or third row from the pin edge, under its pin, before global placement,
# which takes it as fixed; the row next to the edge is left to the tie cells of the macro's inputs. Then a
# matrix bank's registers are held there by a region, and a buffer bank's by the channel fence they are in.
set read_rows 2
set read_first_row 1
set read_region_rows 4
set halo_dbu [expr {round($halo_pin_side * $dbu)}]
set row_dbu [expr {round($row_height * $dbu)}]
set site_dbu [expr {round($site_width * $dbu)}]
set core [$block getCoreArea]
set pinned {}
set read_regions {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set macro_box [$inst getBBox]
  set pins_down [expr {[$inst getOrient] eq "R0"}]
  set registers {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [$iterm getBBox]
    foreach sink [[$iterm getNet] getITerms] {
      set register [$sink getInst]
      if {[[$sink getMTerm] getName] eq "D" && [[$register getMaster] isSequential]} {
        lappend registers [list [expr {([$pin xMin] + [$pin xMax]) / 2}] $register]
      }
    }
  }
  if {$pins_down} {
    set edge [expr {[$macro_box yMin] - $halo_dbu}]
  } else {
    set edge [expr {[$macro_box yMax] + $halo_dbu}]
  }
  # The first free row beyond the halo
  if {$pins_down} {
    set first_row [expr {[$core yMin] + (($edge - [$core yMin]) / $row_dbu - 1) * $row_dbu}]
  } else {
    set first_row [expr {[$core yMin] + (($edge - [$core yMin] + $row_dbu - 1) / $row_dbu) * $row_dbu}]
  }
  set index 0
  foreach entry [lsort -integer -index 0 $registers] {
    lassign $entry x register
    set row [expr {$read_first_row + $index % $read_rows}]
    set y [expr {$pins_down ? $first_row - $row * $row_dbu : $first_row + $row * $row_dbu}]
    set x [expr {$x - [[$register getMaster] getWidth] / 2}]
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_dbu) * $site_dbu}]
    $register setLocation $x $y
    $register setPlacementStatus FIRM
    lappend pinned $register
    incr index
  }
  set name [string map {\\ ""} [$inst getName]]
  if {[string match u_solver.* $name] && [llength $registers] > 0} {
    if {$pins_down} {
      set y1 [expr {$first_row - $read_region_rows * $row_dbu}]
      set y2 $first_row
    } else {
      set y1 [expr {$first_row + $row_dbu}]
      set y2 [expr {$first_row + ($read_region_rows + 1) * $row_dbu}]
    }
    lappend read_regions [list $name [list [$macro_box xMin] $y1 [$macro_box xMax] $y2] [lmap entry $registers { lindex $entry 1 }]]
  }
}
puts "place: [llength $pinned] read registers put beside their macro pins"

# Place globally, and free the read registers for legalization
place_global $place_density $place_seed
foreach register $pinned {
  $register setPlacementStatus PLACED
}
foreach entry $read_regions {
  lassign $entry name box registers
  set region [odb::dbRegion_create $block "read_region_$name"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region "read_region_$name"]
  foreach register $registers {
    $group addInst $register
  }
}

# Give each channel its own branch of a net that reaches macros in several channels
# A macro row is a wall to Metal2 and Metal4, so a net shared by banks in different channels must run
# between them outside the walls. Each branch starts at a buffer just outside its channel, at the
# entry nearest the net's driver, which keeps the trunk in the street or the column gap.
set channel_of [dict create]
foreach pair $macro_channels {
  dict set channel_of [lindex $pair 0] [lindex $pair 1]
}
set shared {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set groups [dict create]
  set driver {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver [$inst getLocation]
    } elseif {[[$inst getMaster] isBlock] && ![string match *CLK [[$iterm getMTerm] getName]]} {
      set name [string map {\\ ""} [$inst getName]]
      dict lappend groups [dict get $channel_of $name] [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  if {[dict size $groups] > 1 && $driver ne {}} {
    lappend shared [list $net $driver $groups]
  }
}
set branches 0
foreach entry $shared {
  lassign $entry net driver groups
  lassign $driver driver_x driver_y
  dict for {channel pins} $groups {
    set best {}
    foreach mouth $channel_mouths {
      lassign $mouth name x y
      set distance [expr {abs($x * $dbu - $driver_x) + abs($y * $dbu - $driver_y)}]
      if {$name eq $channel && ($best eq {} || $distance < [lindex $best 0])} {
        set best [list $distance $x $y]
      }
    }
    set branch [insert_buffer -buffer_cell $channel_buffer -load_pins $pins -location [lrange $best 1 2] \
      -buffer_name channel_branch -net_name channel_branch]
    set_dont_touch $branch
    incr branches
  }
}
puts "place: [llength $shared] nets reach macros in several channels, $branches branch buffers added"

# Buffer the ports
# The scan ports get their buffers when the chains are stitched, and the test inputs a tree of their own.
set test_port_nets [get_nets -of_objects [get_ports {test_scan_in[*] test_scan_out[*] test_mode test_scan_en}]]
set_dont_touch $test_port_nets
buffer_ports -inputs -outputs
unset_dont_touch $test_port_nets

# Repair slew, load and fanout
estimate_parasitics -placement
repair_design

# Repair setup on the estimated wires
estimate_parasitics -placement
repair_timing -setup

# Put each tie cell of a macro input beside that pin
# The repair places a tie at the macro's origin, which can lie across the macro from the pin and leave its
# net to cross the macro, where Metal2 and Metal4 are blocked.
set halo [expr {round($halo_pin_side * $dbu)}]
set moved 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $tie_cells [[$inst getMaster] getName]] < 0} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set macro [$load getInst]
      if {![[$macro getMaster] isBlock]} {
        continue
      }
      set pin [$load getBBox]
      if {[$macro getOrient] eq "R0"} {
        set y [expr {[$pin yMin] - $halo - round($row_height * $dbu)}]
      } else {
        set y [expr {[$pin yMax] + $halo}]
      }
      $inst setLocation [$pin xMin] $y
      $inst setPlacementStatus PLACED
      incr moved
      break
    }
  }
}
puts "place: $moved tie cells moved beside their macro pins"

# Add the cells that the repairs left in a fence to its group, so that legalization keeps them there
set joined 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  lassign [$inst getLocation] x y
  foreach fence $fences {
    lassign $fence group x1 y1 x2 y2
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      $group addInst $inst
      incr joined
      break
    }
  }
}
puts "place: $joined repair and tie cells joined the fence they stand in"

# Let the cells next to a fenced bank's pins into its fence
# Legalization draws the buffers in front of a macro's inputs to its pins; outside the fence's members they
# piled up at its end, 600 um from the pins, and a BIST enable chain missed setup by 1.6 ns.
set neighbours 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  set fence_group {}
  foreach fence $buffer_fences {
    foreach prefix [lindex $fence 1] {
      if {[string first $prefix $name] == 0} {
        set fence_group [$block findGroup "buffer_fence_[lsearch -exact $buffer_fences $fence]"]
      }
    }
  }
  if {$fence_group eq {}} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {[$cell getGroup] eq "NULL" && ![[$cell getMaster] isBlock]} {
        $fence_group addInst $cell
        incr neighbours
      }
    }
  }
}
puts "place: $neighbours cells on the pins of fenced banks joined their fence"

# Legalize, repair what legalization cost, and legalize again
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# Check that every placed cell reaches the grid
check_power_grid -net VDD
check_power_grid -net VSS

# Save the stage
write_db $build_dir/3_place.odb
write_def $build_dir/placed.def

# Report timing in every mode and corner
estimate_parasitics -placement
set report_dir $build_dir/reports
file mkdir $report_dir
set macro_inputs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![string match *CLK [[$iterm getMTerm] getName]]} {
        lappend macro_inputs [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
}
set summary [open $report_dir/place_summary.txt w]
foreach scene $scenes {
  report_checks -scene $scene -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} > $report_dir/${scene}_setup.rpt
  report_checks -scene $scene -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} > $report_dir/${scene}_hold.rpt
  report_checks -scene $scene -path_delay min -to $macro_inputs -group_path_count 20 > $report_dir/${scene}_macro_hold.rpt
  set macro_hold [find_timing_paths -scene $scene -path_delay min -to $macro_inputs -group_path_count 1]
  set line [format "%-16s setup WNS %7.3f TNS %9.2f  hold WNS %7.3f TNS %9.2f  macro input hold %7s" $scene \
    [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
    [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene] [sta::format_time [[lindex $macro_hold 0] slack] 3]]
  puts "place: $line"
  puts $summary $line
}

# Count the failing endpoints of the slow corner by unit
foreach scene {func_slow mbist_slow} {
  set units [dict create]
  foreach path_end [find_timing_paths -scene $scene -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set name [get_full_name [$path_end pin]]
    set unit [expr {[regexp {^([^./]+)[./].*/} $name all top] ? $top : "top"}]
    dict incr units $unit
  }
  set line "$scene failing endpoints by unit: [lrange [lsort -stride 2 -index 1 -integer -decreasing $units] 0 15]"
  puts "place: $line"
  puts $summary $line
}

# Measure how far each read register stands from its macro output pin
set worst 0.0
set far 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [$iterm getBBox]
    foreach sink [[$iterm getNet] getITerms] {
      if {[[$sink getMTerm] getName] eq "D" && [[[$sink getInst] getMaster] isSequential]} {
        set box [[$sink getInst] getBBox]
        set distance [expr {(abs([$box xMin] - [$pin xMin]) + abs([$box yMin] - [$pin yMin])) / double($dbu)}]
        set worst [expr {max($worst, $distance)}]
        if {$distance > $read_register_reach} {
          incr far
        }
      }
    }
  }
}
set line [format "read registers: farthest %.1f um from its macro pin, %d beyond %.0f um" $worst $far $read_register_reach]
puts "place: $line"
puts $summary $line
close $summary
report_design_area

# Route globally for the congestion map, after the database is saved
# The layers are derated as in the routing stage, so that the map shows what that stage will meet.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $report_dir/congestion.rpt
