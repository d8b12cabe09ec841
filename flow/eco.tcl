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
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Targets
set eco_rounds 4
set eco_setup_margin 0.03
set eco_hold_margin 0.03
set eco_limit_margin 10
set spef_dir $be_dir/eco_parasitics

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
  global_route -start_incremental
  if {$limits > 0} {
    repair_design -slew_margin $eco_limit_margin -cap_margin $eco_limit_margin
  }
  if {$setup < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin
  }
  if {$hold < $eco_hold_margin} {
    repair_timing -hold -hold_margin $eco_hold_margin
  }
  detailed_placement
  check_placement
  global_route -end_incremental

  # Route the changed nets and repair the antennas they bring
  route_in_detail $report_dir/eco_route_drc.rpt 3600
  repair_antennas sg13g2_antennanp -ratio_margin 10
  if {[ant::antenna_violation_count] > 0} {
    detailed_placement
    route_in_detail $report_dir/eco_route_drc.rpt 3600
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
