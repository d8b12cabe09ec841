# Hand-off views

source flow/settings.tcl
source flow/parasitics.tcl
set be_dir build/be
if {[info exists ::env(BE_BUILD_DIR)]} {
  set be_dir $::env(BE_BUILD_DIR)
}
set view_dir $be_dir/views
if {[info exists ::env(VIEW_DIR)]} {
  set view_dir $::env(VIEW_DIR)
}
file mkdir $view_dir
set_thread_count $threads

# Take one corner a session
# With several corners loaded, a timing model takes the slow corner's clock-to-output for every corner.
set corner $::env(VIEW_CORNER)
set corner_libs [dict create \
  slow $slow_libs \
  fast $fast_libs \
  typ [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $sram_dir/lib/${buffer_macro}_typ_1p20V_25C.lib $sram_dir/lib/${matrix_macro}_typ_1p20V_25C.lib]]
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
read_db $be_dir/9_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Extract as sign-off does, with the kit's via resistances, and scale the corner's capacitance through the SPEF's unit
# The typical corner keeps the extracted capacitance.
set_via_resistance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set scale [expr {[dict exists $rc_scale $corner] ? [dict get $rc_scale $corner] : 1}]
set spef $view_dir/harbor_eq_$corner.spef
write_spef $spef.extracted
set in [open $spef.extracted]
set text [read $in]
close $in
if {![regsub -line {^\*C_UNIT .*$} $text "*C_UNIT $scale PF" text]} {
  error "views: $spef.extracted has no C_UNIT line"
}
set out [open $spef w]
puts -nonewline $out $text
close $out
unset text
file delete $spef.extracted
read_spef -name extracted $spef
puts "views: wrote $spef"

# Copy the constraints without the input drivers for the timing model
# A driving cell would be counted into every arc of the model, and the chip's own drivers are timed at the top.
set sdc_dir $view_dir/sdc_$corner
file mkdir $sdc_dir
foreach source [glob constraints/*.sdc] {
  set in [open $source]
  set text [read $in]
  close $in
  set out [open $sdc_dir/[file tail $source] w]
  puts $out [regsub -all -line {^\s*set_driving_cell.*$} $text ""]
  close $out
}

# Read the model's constraints behind the built tree
set ::clock_tree_built 1
# The model takes its nominal conditions from the scene's last library, so the cell library comes last.
set libs [dict get $corner_libs $corner]
set scene_libs [concat [lrange $libs 1 end] [lindex $libs 0]]
set_mode model
define_scene model -mode model -liberty $scene_libs -spef extracted
read_sdc -mode model $sdc_dir/[file tail [lindex $mode_sdcs 1]]
set_propagated_clock [all_clocks]

# Write the timing model with the die's area
# The model's own area is that of the cells, and the chip places the block by its die.
set lib $view_dir/harbor_eq_$corner.lib
write_timing_model -scene model -library_name harbor_eq_$corner $lib
set die [$block getDieArea]
set die_area [format %.4f [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]]
set in [open $lib]
set text [read $in]
close $in
if {![regsub {(\n\s*cell\s*\(\s*"?harbor_eq"?\s*\)\s*\{\s*\n\s*area\s*:\s*)[-0-9.eE]+} $text "\\1$die_area" text]} {
  error "views: $lib has no cell area"
}
set out [open $lib w]
puts -nonewline $out $text
close $out
puts "views: wrote $lib, area $die_area um2"

# Time every port on the extracted layout, for the model to be held to
# Port delays and clock uncertainty belong to the chip, so each port is timed from a delay of zero against one clock
# at a time, without uncertainty, as the model is. The checks at the inputs keep the block's derates. Delays to the
# outputs are timed without them, because the chip derates the model's arcs as it derates any cell's.
proc port_paths {command} {
  with_output_to_variable text $command
  set paths {}
  foreach path [lrange [split [string map [list "Startpoint:" \x01] $text] \x01] 1 end] {
    if {![regexp {Endpoint:\s+(\S+)\s+\(([^)]*)\)} $path -> endpoint kind]
        || ![regexp {(-?[0-9.]+)\s+data arrival time} $path -> arrival]
        || ![regexp {(-?[0-9.]+)\s+data required time} $path -> required]
        || ![regexp {data arrival time\s+(?:-?[0-9.]+)\s+(-?[0-9.]+)\s+(?:clock \S+ \((?:rise|fall) edge\)|max_delay|min_delay)} \
          $path -> base]} {
      error "views: unread path in the report of $command"
    }
    set clock ""
    regexp {clock(?:ed by)? (\S+)$} $kind -> clock
    lappend paths [list $endpoint $kind $clock $arrival $required $base]
  }
  return $paths
}

set report [open $view_dir/harbor_eq_${corner}_ports.txt w]
puts $report "# Port timing of the $corner corner on the extracted final layout, from flow/views.tcl"
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend inputs $port
  }
}
# Each input has the delays of one clock, so taking off those of every clock warns of the missing ones.
suppress_message STA 3442
foreach clock [all_clocks] {
  unset_input_delay -clock $clock $inputs
}

# Check each input against each clock
# A check's margin counts from the capture edge, or from the bound of a max or min delay, as the model's does.
foreach port $inputs {
  set name [get_full_name $port]
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set_input_delay 0 -clock $clock $port
    foreach edge {rise fall} {
      foreach {check delay} {setup max hold min} {
        set best ""
        foreach path [port_paths [list report_checks -${edge}_from $port -path_delay $delay -group_path_count 50 \
          -endpoint_path_count 1 -digits 6]] {
          lassign $path endpoint kind capture arrival required base
          if {$capture ne $clock_name || [string match "*output port*" $kind]} {
            continue
          }
          set margin [expr {$check eq "setup" ? $arrival - $required + $base : $required - $arrival - $base}]
          if {$best eq "" || $margin > [lindex $best 0]} {
            set best [list $margin $endpoint]
          }
        }
        if {$best ne ""} {
          puts $report [format "%s %s %s %s %.5f %s" $check $name $clock_name $edge {*}$best]
        }
      }
    }
    unset_input_delay -clock $clock $port
  }
}

# Time each output from the clock, and from each input that reaches it
unset_timing_derate
foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach clock [all_clocks] {
    foreach edge {rise fall} {
      foreach {group delay} {late max early min} {
        foreach end [find_timing_paths -from $clock -${edge}_to $port -path_delay $delay -group_path_count 1] {
          puts $report [format "clock_to_output %s %s %s %s %.5f %s" $name [get_name $clock] $group $edge \
            [get_property $end arrival] [get_full_name [get_property $end startpoint]]]
        }
      }
    }
  }
}
foreach port $inputs {
  set name [get_full_name $port]
  foreach clock [all_clocks] {
    set_input_delay 0 -clock $clock $port
    foreach edge {rise fall} {
      foreach {group delay} {late max early min} {
        foreach end [find_timing_paths -from $port -${edge}_to [all_outputs] -path_delay $delay -group_path_count 200 \
          -endpoint_path_count 1] {
          if {[get_name [get_property $end endpoint_clock]] eq [get_name $clock]} {
            puts $report [format "through %s %s %s %s %.5f" $name [get_full_name [get_property $end endpoint]] $group \
              $edge [get_property $end arrival]]
          }
        }
      }
    }
    unset_input_delay -clock $clock $port
  }
}
close $report
puts "views: wrote the port timing of the $corner corner"

# Write the corner-free views once, with the slow corner
if {$corner ne "slow"} {
  exit
}
write_verilog $view_dir/harbor_eq.v
write_verilog -include_pwr_gnd $view_dir/harbor_eq_power.v

# Make the supply pins the feed points of the sign-off configuration
# The chip's TopMetal2 straps drop onto the block's TopMetal1 straps there, so each pin takes the strap's width and
# the plan's tap length along it.
set feed_pin_length 20.0
set in [open $::env(VIEW_CONFIG)]
set config [read $in]
close $in
set topmetal1 [[ord::get_db_tech] findLayer TopMetal1]
foreach net_name {VDD VSS} {
  if {![regexp -line "^sources\\.$net_name\\s*=\\s*\\\[(.*)\\\]\\s*$" $config -> list]} {
    error "views: $::env(VIEW_CONFIG) has no feed points of $net_name"
  }
  set bterm [$block findBTerm $net_name]
  set straps {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    odb::dbBPin_destroy $bpin
  }
  set count 0
  foreach {- layer x y} [regexp -all -inline {\["(\w+)",\s*([-0-9.]+),\s*([-0-9.]+)\]} $list] {
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set found ""
    foreach box $straps {
      lassign $box left bottom right top
      if {$layer eq "TopMetal1" && $left <= $x && $x <= $right && $bottom <= $y && $y <= $top} {
        set found $box
      }
    }
    if {$found eq ""} {
      error "views: feed point $layer [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] of $net_name is on no strap"
    }
    set half [expr {round($feed_pin_length * $dbu / 2.0)}]
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $topmetal1 [lindex $found 0] [expr {$y - $half}] [lindex $found 2] [expr {$y + $half}]
    $bpin setPlacementStatus FIRM
    incr count
  }
  puts "views: $net_name has $count feed pins"
}
write_abstract_lef -bloat_occupied_layers $view_dir/harbor_eq.lef
puts "views: wrote the LEF and the netlists"

# Write each mode's constraints as the layout was closed to them, drivers included
foreach {mode sdc} $mode_sdcs {
  set_mode $mode
  define_scene $mode -mode $mode -liberty $scene_libs -spef extracted
  read_sdc -mode $mode $sdc
  set_propagated_clock [all_clocks]
  write_sdc -mode $mode $view_dir/harbor_eq_$mode.sdc
  puts "views: wrote the constraints of $mode"
}
