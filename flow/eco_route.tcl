# Metal-only ECO routing

source flow/settings.tcl
set eco_dir build/eco/be
if {[info exists ::env(BE_BUILD_DIR)]} {
  set eco_dir $::env(BE_BUILD_DIR)
}
set report_dir $eco_dir/reports
set step route
if {[info exists ::env(ECO_ROUTE_STEP)]} {
  set step $::env(ECO_ROUTE_STEP)
}
set_thread_count $threads

# Routing layers of the changed nets
# Metal5 and TopVia1 are kept as released where the route closes without them, so Metal5 is a fallback only.
set eco_bottom_layer Metal2
set eco_top_layers {Metal4 Metal5}

# Plain forms of the steps that the router does its own way
proc eco_detailed_route {top_layer drc_file} {
  global eco_bottom_layer
  detailed_route -bottom_routing_layer $eco_bottom_layer -top_routing_layer $top_layer -output_drc $drc_file \
    -or_seed 1 -verbose 1
}

# Without the router's bridges and net layer ranges, an antenna is left to a plain second route
proc eco_bridge_antennas {} {
}

proc eco_lift_nets {nets} {
}

# The router checks the wiring for opens by metal, which OpenROAD has no command for
proc eco_count_opens {} {
  error "eco_route: no check of opens in this tool"
}

# Router forms
if {[info exists ::env(ECO_ROUTE_HOOKS)]} {
  source $::env(ECO_ROUTE_HOOKS)
}

# Read the kit and the design
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
set input_def $eco_dir/eco_connected.def
if {$step eq "final"} {
  set input_def $eco_dir/eco_spliced.def
}
read_def $input_def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the changed nets
set changed {}
set list_file [open $report_dir/eco_nets.txt]
foreach name [split [read $list_file] \n] {
  set name [string trim $name]
  if {$name eq ""} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_route: changed net $name is not in $input_def"
  }
  if {[$net isSpecial]} {
    error "eco_route: changed net $name is a special net"
  }
  dict set changed $name $net
}
close $list_file
if {[dict size $changed] == 0} {
  error "eco_route: $report_dir/eco_nets.txt lists no net"
}
set changed_nets [dict values $changed]
puts "eco_route: [dict size $changed] changed nets"

# Check the routed result in the final database
if {$step eq "final"} {
  set run [open $report_dir/eco_route.txt a]
  puts $run "\nChecks of the final database"
  set faults 0

  # Count the opens and dead ends
  set opens [eco_count_opens]
  puts $run "wiring faults: $opens"
  incr faults $opens

  # Check the antenna rules on the changed nets
  set antenna_nets 0
  foreach net $changed_nets {
    set count [check_antennas -net [$net getName]]
    if {$count > 0} {
      puts $run "antenna violation: [$net getName] ($count)"
      incr antenna_nets
    }
  }
  puts $run "antenna violations on changed nets: $antenna_nets"
  incr faults $antenna_nets

  # Check the design rules around each changed net, among its real neighbours
  set margin [expr {round(5.0 * $dbu)}]
  set violations 0
  foreach net $changed_nets {
    if {[$net getWire] eq "NULL"} {
      continue
    }
    set box [[$net getWire] getBBox]
    set file $report_dir/eco_drc_[string map {/ _ . _ \[ _ \] _} [$net getName]].rpt
    drt::check_drc -output_file $file -box [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    set report [open $file]
    set count [regexp -all -line {^\s*violation type} [read $report]]
    close $report
    if {$count > 0} {
      puts $run "design rule violations around [$net getName]: $count (see [file tail $file])"
    }
    incr violations $count
  }
  puts $run "design rule violations within 5 um of changed nets: $violations"
  incr faults $violations
  close $run
  if {$faults > 0} {
    error [concat "eco_route: the final database fails: $opens wiring faults, $antenna_nets nets with antenna" \
      "violations, $violations design rule violations"]
  }
  write_db $eco_dir/9_final.odb
  puts "eco_route: final database checked and written"
  exit
}

# Take the changed nets as routed only by this step
foreach net $changed_nets {
  if {[$net getWire] ne "NULL"} {
    error "eco_route: changed net [$net getName] still has wiring in $input_def"
  }
}

# Hold every other wire as a special wire, which the router leaves as it is
# OpenROAD's Tcl has no binding of odb's wire shape iterator, so this step needs the router's.
set start [clock seconds]
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held_nets {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL" || [dict exists $changed [$net getName]]} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      set box [$shape getBox]
      odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  lappend held_nets $net
}
set seconds [expr {[clock seconds] - $start}]
puts "eco_route: [llength $held_nets] nets held in $seconds s"

# Route the changed nets, on Metal4 at most where that closes
set_nets_to_route [dict keys $changed]
set run [open $report_dir/eco_route_run.txt w]
puts $run "other nets held as special wiring: [llength $held_nets], in $seconds s"
foreach top_layer $eco_top_layers {
  set start [clock seconds]
  set_routing_layers -signal $eco_bottom_layer-$top_layer
  global_route
  eco_detailed_route $top_layer $report_dir/eco_route_drc.rpt
  set violations [detailed_route_num_drvs]
  set opens [eco_count_opens]
  set seconds [expr {[clock seconds] - $start}]
  puts $run "route up to $top_layer: $seconds s, $violations violations, $opens wiring faults"
  puts "eco_route: up to $top_layer in $seconds s, $violations violations, $opens wiring faults"
  if {$violations == 0 && $opens == 0} {
    break
  }
  foreach net $changed_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
if {$violations > 0 || $opens > 0} {
  close $run
  error "eco_route: the changed nets did not route clean ($violations violations, $opens wiring faults)"
}
puts $run "top layer: $top_layer"

# Check the antenna rules on the changed nets
proc antenna_nets {nets} {
  set offending {}
  foreach net $nets {
    if {[check_antennas -net [$net getName]] > 0} {
      lappend offending $net
    }
  }
  return $offending
}
set offending [antenna_nets $changed_nets]
puts $run "antenna violations after routing: [llength $offending] nets"

# Bridge the offending wires to an upper layer next to the gate
if {[llength $offending] > 0} {
  eco_bridge_antennas
  set offending [antenna_nets $changed_nets]
  puts $run "antenna violations after bridges: [llength $offending] nets"
}

# Route the offending nets again, with their long runs lifted to Metal4 and Metal5
if {[llength $offending] > 0} {
  set_routing_layers -signal $eco_bottom_layer-Metal5
  global_route -start_incremental
  foreach net $offending {
    odb::dbWire_destroy [$net getWire]
  }
  eco_lift_nets $offending
  global_route -end_incremental
  eco_detailed_route Metal5 $report_dir/eco_route_drc.rpt
  set offending [antenna_nets $changed_nets]
  puts $run "antenna violations after the lifted route: [llength $offending] nets"
}
foreach net $offending {
  puts $run "antenna violation left: [$net getName]"
}
set violations [detailed_route_num_drvs]
set opens [eco_count_opens]
puts $run "final: $violations violations, $opens wiring faults, [llength $offending] nets with antenna violations"
close $run
if {[llength $offending] > 0 || $violations > 0 || $opens > 0} {
  error "eco_route: [llength $offending] nets keep antenna violations, $violations violations, $opens wiring faults"
}

# Write the routed changes for the splice, without the held wires
# A held patch can be narrower than the wire width rules, which the DEF writer refuses on special wires (ODB-0465).
foreach net $held_nets {
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  $net clearSpecial
}
write_def $eco_dir/eco_routed.def
puts "eco_route: changed nets routed"
