# Harbor-EQ placement

source flow/settings.tcl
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

# Keep each macro's read registers in the strip of channel along its pins
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($read_register_reach * $dbu)}]
set halo [expr {round($halo_pin_side * $dbu)}]
set grouped 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set strip [list [$box xMin] [expr {[$box yMin] - $reach}] [$box xMax] [expr {[$box yMin] - $halo}]]
  } else {
    set strip [list [$box xMin] [expr {[$box yMax] + $halo}] [$box xMax] [expr {[$box yMax] + $reach}]]
  }
  set members {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach sink [[$iterm getNet] getITerms] {
      set load [$sink getInst]
      if {[[$sink getMTerm] getName] eq "D" && [[$load getMaster] isSequential]} {
        lappend members $load
      }
    }
  }
  if {$members eq {}} {
    continue
  }
  set name "read_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]"
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}$strip
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach load [lsort -unique $members] {
    $group addInst $load
    incr grouped
  }
}
puts "place: $grouped read registers held beside their macros"

# Place globally
global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed

# Repair slew, load and fanout
estimate_parasitics -placement
repair_design

# Legalize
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

# Route a copy globally for the congestion map
check_routability -report_file $report_dir/congestion.rpt
