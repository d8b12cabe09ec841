# Global and detailed routing

source flow/stage.tcl
set step global
if {[info exists ::env(ROUTE_STEP)]} {
  set step $::env(ROUTE_STEP)
}
set block_file [expr {$step eq "global" ? "6_cts" : "7_global_route"}]
read_db $be_dir/$block_file.odb
read_constraints
read_constraints_again
set block [ord::get_db_block]

# Keep signals to Metal2 to Metal5, under the grid's TopMetal1
set_routing_layers -signal $signal_layers -clock $clock_layers

# Derate the lower layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Buffer long nets before their slew nears the library's 2.5 ns limit at slow
# A register at 2.41 ns of slew on a 0.38 pF detour met the limit, so no repair of limits touched it.
set route_slew_margin 40
set route_cap_margin 20

if {$step eq "global"} {
  # Route globally, and stop on overflow
  global_route -congestion_report_file $report_dir/global_route_congestion.rpt
  estimate_parasitics -global_routing
  report_scenes global_route_before_repair

  # Repair timing on the global routes
  repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
  repair_timing -setup -setup_margin 0.05
  repair_timing -hold -hold_margin 0.1
  detailed_placement
  check_placement
  global_route -start_incremental
  global_route -end_incremental

  # Repair once more on the rerouted nets
  # The incremental route can detour a net that the first round judged short, which left a single gate
  # driving 0.4 pF across the middle bank rows.
  estimate_parasitics -global_routing
  repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
  repair_timing -setup -setup_margin 0.05
  repair_timing -hold -hold_margin 0.1
  detailed_placement
  global_route -start_incremental
  global_route -end_incremental

  # Repair antennas on the global routes
  repair_antennas sg13g2_antennanp -ratio_margin 30
  detailed_placement
  check_placement
  global_route -start_incremental
  global_route -end_incremental

  # Repair the nets that the antenna round rerouted, three times
  # Its incremental route left one gate driving 0.28 pF in the solver's scale unit, 1.2 ns short of setup, and
  # in the next pass a register south of matrix bank 6 whose loads are north of it driving 0.38 pF round the
  # bank (-1.40 ns), after the round before had left -0.13 ns. The second pass's route has also made matrix bank
  # 5's macro clock later and left its address inputs 0.03 ns short of hold at fast, where a hold repair alone
  # then left an estimator gate driving a detour 1.6 ns short of setup.
  foreach pass {1 2 3} {
    estimate_parasitics -global_routing
    repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
    repair_timing -setup -setup_margin 0.05
    repair_timing -hold -hold_margin 0.1
    detailed_placement
    check_placement
    global_route -start_incremental
    global_route -end_incremental
  }

  estimate_parasitics -global_routing
  report_scenes global_route
  save_stage 7_global_route
  write_guides $be_dir/7_global_route.guide

  # Hold detailed routing back while timing is far from met
  # Setup reads about 0.6 ns worse on global routes than extracted, so a miss down to -0.1 ns goes on, and so do
  # a few deeper misses, which signoff/pending lists and the routed repair and the ECO take up.
  set worst_hold 1e9
  set deep {}
  foreach scene $scenes {
    set worst_hold [expr {min($worst_hold, [worst_slack -min -scene $scene])}]
    foreach path_end [find_timing_paths -scene $scene -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max -0.1] {
      set name [get_full_name [$path_end pin]]
      if {$name ni $deep} {
        lappend deep $name
      }
    }
  }
  set deep_limit 50
  set ready [expr {[llength $deep] <= $deep_limit && $worst_hold > -0.02}]
  set gate [open $report_dir/route_gate.txt w]
  puts $gate [format "%d endpoints miss setup by more than 0.1 ns (at most %d), worst hold %.3f ns, detailed routing %s" \
    [llength $deep] $deep_limit $worst_hold [expr {$ready ? "may start" : "held back"}]]
  foreach name $deep {
    puts $gate "  $name"
  }
  close $gate
  if {!$ready} {
    error [format "route: timing is not near met on the global routes (%d deep setup misses, hold %.3f)" [llength $deep] $worst_hold]
  }
  exit
}

# Fill part of every gap in the rows with decap
# Decap brings the kit's GatPoly density (15% at least) within reach, where filler cells alone leave it short.
# It goes in before detailed routing, which keeps Metal1 clean, and needs no wires since it has only supply
# pins. Every gap keeps the rest of its room for the repairs to come.
set decap_gap_share 0.4
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height_dbu [expr {round($row_height * $dbu)}]
array set row_cells {}
# Mark every row that a box touches, also where the box does not start or end on a row edge
proc take_rows {box} {
  global row_cells core row_height_dbu
  set first [expr {([$box yMin] - [$core yMin]) / $row_height_dbu}]
  set last [expr {([$box yMax] - 1 - [$core yMin]) / $row_height_dbu}]
  for {set line $first} {$line <= $last} {incr line} {
    lappend row_cells($line) [list [$box xMin] [$box xMax]]
  }
}
foreach inst [$block getInsts] {
  take_rows [$inst getBBox]
}
foreach blockage [$block getBlockages] {
  take_rows [$blockage getBBox]
}
set decap_masters [lmap name {sg13g2_decap_8 sg13g2_decap_4} {$db findMaster $name}]
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set line [expr {([$box yMin] - [$core yMin]) / $row_height_dbu}]
  set taken [expr {[info exists row_cells($line)] ? [lsort -integer -index 0 $row_cells($line)] : {}}]
  lappend taken [list [$box xMax] [$box xMax]]
  set x [$box xMin]
  foreach span $taken {
    lassign $span start end
    set start [expr {min($start, [$box xMax])}]
    set room [expr {round(($start - $x) * $decap_gap_share)}]
    foreach master $decap_masters {
      while {$room >= [$master getWidth] && $x + [$master getWidth] <= $start} {
        set decap [odb::dbInst_create $block $master decap_gap_$added]
        $decap setOrient [$row getOrient]
        $decap setLocation $x [$box yMin]
        $decap setPlacementStatus FIRM
        incr x [$master getWidth]
        incr room -[$master getWidth]
        incr added
      }
    }
    set x [expr {max($x, $end)}]
    set x [expr {[$box xMin] + (($x - [$box xMin] + $site - 1) / $site) * $site}]
    if {$x >= [$box xMax]} {
      break
    }
  }
}
global_connect
check_placement
puts "route: $added decap cells in the gaps of the rows"

# Route in detail, and stop a route that does not converge
set route_seconds 7200
if {[info exists ::env(ROUTE_SECONDS)]} {
  set route_seconds $::env(ROUTE_SECONDS)
}
route_in_detail $report_dir/detailed_route_drc.rpt $route_seconds
set report [open $report_dir/detailed_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts "route: $violations violations left"

# The routed repair is the ECO stage that follows, on sign-off's parasitics
save_stage 8_route

annotate_extracted $platform_dir/rcx_patterns.rules $be_dir/route_parasitics $scenes
report_scenes route

# Write the facts that the route gate judges
# Unconstrained endpoints and constraints that match nothing are reported in the log, which the gate reads too.
foreach {mode sdc} $mode_sdcs {
  set_mode ${mode}_slow
  puts "route: unconstrained endpoints in $mode"
  check_setup -verbose -unconstrained_endpoints
}
set_mode func_slow
set die [$block getDieArea]
set unrouted 0
set illegal_macros 0
set open_supply 0
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED} || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      incr illegal_macros
    }
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supply
    }
  }
}
set placement_errors [expr {[catch {check_placement} message] ? 1 : 0}]
set grid_errors 0
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "route: $net grid: $message"
    incr grid_errors
  }
}
set checks [open $report_dir/route_checks.txt w]
puts $checks "router_violations $violations"
puts $checks "unrouted_nets $unrouted"
puts $checks "illegal_macros $illegal_macros"
puts $checks "unconnected_supply_pins $open_supply"
puts $checks "placement_errors $placement_errors"
puts $checks "grid_errors $grid_errors"
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "INPUT" && $net ne "NULL" && [llength [$net getITerms]] == 0} {
    puts $checks "unread_input [$bterm getName]"
  }
}
close $checks
puts "route: $violations violations, $unrouted unrouted nets, $illegal_macros illegal macros, $open_supply open supply pins"
