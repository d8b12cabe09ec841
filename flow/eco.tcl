# Routed ECO: repair setup, hold and limits on sign-off's parasitics, and route the changed nets

source flow/stage.tcl
set eco_from 8_route
if {[info exists ::env(ECO_FROM)]} {
  set eco_from $::env(ECO_FROM)
}
set eco_to 8_eco
if {[info exists ::env(ECO_TO)]} {
  set eco_to $::env(ECO_TO)
}
read_db $be_dir/$eco_from.odb
read_constraints
read_constraints_again
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Targets
set eco_rounds 4
set eco_setup_margin 0.05
set eco_hold_margin 0.03
set eco_limit_margin 10
set spef_dir $be_dir/eco_parasitics
set eco_repair_args {}
if {[info exists ::env(ECO_REPAIR_ARGS)]} {
  set eco_repair_args $::env(ECO_REPAIR_ARGS)
}

# Count the pins over a slew, load or fanout limit in any scene
proc limit_violations {} {
  global report_dir
  set count 0
  set file $report_dir/eco_limits.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
  set in [open $file]
  foreach line [split [read $in] \n] {
    if {[string match *VIOLATED* $line]} {
      incr count
    }
  }
  close $in
  return $count
}

proc worst {side} {
  global scenes
  set value 1e9
  foreach scene $scenes {
    set value [expr {min($value, [worst_slack -$side -scene $scene])}]
  }
  return $value
}

# Cell count and area, which tell whether a round changed anything
proc cells_signature {} {
  global block
  set count 0
  set area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    incr count
    incr area [expr {[$master getWidth] * [$master getHeight] / 1000}]
  }
  return "$count $area"
}

# Repair the antennas that detailed routing left first, so that the timing repair sees their diodes and jumpers
# Done after the timing repair, the antenna round rerouted 96 nets and cost 22 ps of setup.
proc repair_routed_antennas {} {
  global report_dir
  check_antennas -report_file $report_dir/eco_antennas.rpt
  set count [ant::antenna_violation_count]
  puts "eco: $count antenna violations"
  if {$count > 0} {
    repair_antennas sg13g2_antennanp -ratio_margin 10
    detailed_placement
    route_in_detail $report_dir/eco_route_drc.rpt 3600
  }
}
repair_routed_antennas

# Give a buffer of its own to each input port that reaches a cell other than its port buffer
# In the third pass a repair at placement left reg_rst_n driving its reset synchronizer beside the buffer that
# the placement's repair had put after it, which sign-off's electrical check refuses.
set port_buffer sg13g2_buf_2
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
set buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set iterms [$net getITerms]
  set logic [lmap iterm $iterms {
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} continue
    set master
  }]
  if {[llength $logic] == 0 || [$bterm getName] in $clock_ports} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set loads [lmap iterm $iterms { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
  global_route -start_incremental
  insert_buffer -buffer_cell $port_buffer -load_pins $loads -location [list $x $y] -buffer_name port_buffer \
    -net_name port_buffer
  detailed_placement
  global_route -end_incremental
  puts "eco: [$bterm getName] reached [llength $logic] cells besides buffers, which a buffer of its own now drives"
  incr buffered
}
if {$buffered > 0} {
  route_in_detail $report_dir/eco_route_drc.rpt 3600
}

# Put a delay cell after each scan input's port buffer
# A scan input reaches the first flop of its chain through its port buffer alone, and the chains start on ungated
# flops, some of them beside the south edge. In release 1.2 sign-off read the hold slack of such a path 36.5 ps under
# this flow's extraction, the widest gap of any hold endpoint, and in the first 1.3 layout the first flop of chain 5
# had 0.030 ns there. Scan shift has over 25 ns of setup slack on these paths, and the functional and BIST modes
# hold the scan enable low.
set scan_delay_cell sg13g2_dlygate4sd3_1
set scan_inputs [llength [lsearch -all [lmap bterm [$block getBTerms] { $bterm getName }] {test_scan_in*}]]
set delayed 0
global_route -start_incremental
for {set index 0} {$index < $scan_inputs} {incr index} {
  set port_buffer_inst [$block findInst scan_in_buf_$index]
  if {$port_buffer_inst eq "NULL"} {
    error "eco: no port buffer scan_in_buf_$index"
  }
  set loads {}
  set xs {}
  set ys {}
  foreach iterm [[[$port_buffer_inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      lassign [centre [$iterm getInst]] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $loads] == 0} {
    error "eco: scan_in_buf_$index drives nothing"
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
  set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
  insert_buffer -buffer_cell $scan_delay_cell -load_pins $loads -location [list $x $y] -buffer_name scan_in_delay \
    -net_name scan_in_delay
  incr delayed
}
detailed_placement
global_route -end_incremental
puts "eco: $delayed scan inputs delayed by $scan_delay_cell"
route_in_detail $report_dir/eco_route_drc.rpt 3600

# Clock late registers later where their own paths have the time
# In the third pass 21 bits of the solver's gather register missed setup by up to 0.182 ns on a path of 25 gates
# that repair could not shorten, while their clock came 0.24 ns before the launching register's. Each register
# that misses is taken only if the paths it launches have the delay to give and its input keeps hold at fast with
# that delay added; the registers on one clock net then get buffers of their own on that net.
set skew_buffer sg13g2_buf_2
set skew_stage_ns 0.10
proc skew_late_registers {setup_margin hold_margin} {
  global scenes block skew_buffer skew_stage_ns dbu
  set slow_scenes [lsearch -all -inline $scenes *_slow]
  set fast_scenes [lsearch -all -inline $scenes *_fast]
  set need [dict create]
  foreach scene $slow_scenes {
    foreach path_end [find_timing_paths -scene $scene -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $setup_margin] {
      set pin [$path_end pin]
      if {[$pin is_top_level_port]} {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {![[$inst getMaster] isSequential] || [get_property $pin lib_pin_name] ne "D"} {
        continue
      }
      set short [expr {$setup_margin - [$path_end slack] * 1e9}]
      set name [$inst getName]
      if {![dict exists $need $name] || [dict get $need $name] < $short} {
        dict set need $name $short
      }
    }
  }
  set groups [dict create]
  set taken 0
  dict for {name short} $need {
    set wanted [expr {int(ceil($short / $skew_stage_ns))}]
    set clock_pin [get_pins $name/CLK]
    # A register on a port path keeps its clock, since the clocks check holds those within 0.5 ns of the mean arrival
    set on_port 0
    foreach scene $scenes {
      if {[llength [find_timing_paths -scene $scene -path_delay max -from $clock_pin -to [all_outputs] \
          -group_path_count 1]] > 0 || [llength [find_timing_paths -scene $scene -path_delay max -from [all_inputs] \
          -to [get_pins $name/D] -group_path_count 1]] > 0} {
        set on_port 1
        break
      }
    }
    if {$on_port} {
      puts "eco: [string map {\\ {}} $name] misses by [format %.3f $short] ns, but it is on a port path"
      continue
    }
    set room 1e9
    foreach scene $slow_scenes {
      foreach path_end [find_timing_paths -scene $scene -path_delay max -from $clock_pin -group_path_count 1] {
        set room [expr {min($room, [$path_end slack] * 1e9 - $setup_margin)}]
      }
    }
    foreach scene $fast_scenes {
      foreach path_end [find_timing_paths -scene $scene -path_delay min -to [get_pins $name/D] -group_path_count 1] {
        set room [expr {min($room, [$path_end slack] * 1e9 - $hold_margin)}]
      }
    }
    # Each stage is counted at 1.5 times its nominal delay against the paths that give the time
    set stages [expr {min($wanted, int(floor($room / ($skew_stage_ns * 1.5))))}]
    if {$stages < 1} {
      puts "eco: [string map {\\ {}} $name] misses by [format %.3f $short] ns, but its paths can't give the time"
      continue
    }
    set clock_net [[[$block findInst $name] findITerm CLK] getNet]
    dict lappend groups "[$clock_net getName] $stages" [[$block findInst $name] findITerm CLK]
    incr taken
  }
  set added 0
  dict for {key iterms} $groups {
    lassign $key net_name stages
    set xs [lmap iterm $iterms { lindex [[$iterm getInst] getLocation] 0 }]
    set ys [lmap iterm $iterms { lindex [[$iterm getInst] getLocation] 1 }]
    set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}]
    set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]
    set loads [lmap iterm $iterms { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
    for {set stage 0} {$stage < $stages} {incr stage} {
      set buffer [insert_buffer -buffer_cell $skew_buffer -load_pins $loads -location [list $x $y] \
        -buffer_name clock_skew -net_name clock_skew]
      set buffer_name [expr {[catch {get_full_name $buffer} full] ? [$buffer getName] : $full}]
      set loads [get_pins $buffer_name/A]
      incr added
    }
  }
  puts "eco: $taken late registers on [dict size $groups] clock nets clocked later by $added buffers"
  return $added
}

# Spend area on timing more freely than the general repair does
favour_timing_over_area

set eco_log [open $report_dir/eco_rounds.txt w]
set round 0
while 1 {
  annotate_extracted $platform_dir/rcx_patterns.rules $spef_dir $scenes
  set setup [worst max]
  set hold [worst min]
  set limits [limit_violations]
  set line [format "round %d: setup %.3f ns, hold %.3f ns, %d pins over limits" $round $setup $hold $limits]
  puts "eco: $line"
  puts $eco_log $line
  flush $eco_log
  report_scenes eco_round_$round
  if {($setup >= $eco_setup_margin && $hold >= $eco_hold_margin && $limits == 0) || $round == $eco_rounds} {
    break
  }
  # Stop once a round gains under 2 ps with hold and limits met
  if {$round > 0 && $setup - $last_setup < 0.002 && $hold >= $eco_hold_margin && $limits == 0} {
    puts "eco: round $round gained [format %.3f [expr {$setup - $last_setup}]] ns, so the repair ends"
    break
  }
  set last_setup $setup
  incr round

  # Repair on the extracted wires; the changed nets take estimates until they are routed
  set before [cells_signature]
  global_route -start_incremental
  if {$limits > 0} {
    repair_design -slew_margin $eco_limit_margin -cap_margin $eco_limit_margin
  }
  if {$setup < $eco_setup_margin} {
    skew_late_registers $eco_setup_margin $eco_hold_margin
  }
  if {$setup < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin {*}$eco_repair_args
  }
  if {$hold < $eco_hold_margin} {
    repair_timing -hold -hold_margin $eco_hold_margin
  }
  detailed_placement
  check_placement
  global_route -end_incremental

  # Route the changed nets, also those whose wires a repair tried and took back, and repair their antennas
  route_in_detail $report_dir/eco_route_drc.rpt 3600
  repair_routed_antennas
  if {[cells_signature] eq $before} {
    puts "eco: round $round changed no cell, so the repair ends"
    break
  }
}
close $eco_log

check_routes $report_dir/eco_drc.rpt
set report [open $report_dir/eco_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts "eco: $violations router violations after $round rounds"
report_scenes eco
write_endpoints $report_dir/eco_endpoints.tsv
if {$violations > 0} {
  error "eco: $violations router violations left"
}
save_stage $eco_to
