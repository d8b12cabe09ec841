# Clock trees and timing repair

source flow/stage.tcl
source scripts/clock_report.tcl
read_db $be_dir/5_spares_decap.odb
read_constraints
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Find the clock gates in front of the macros
set macro_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![string match *CLK [[$iterm getMTerm] getName]] || $net eq "NULL"} {
      continue
    }
    foreach driver [$net getITerms] {
      set gate [$driver getInst]
      if {[$driver isOutputSignal] && [$gate findITerm GATE] ne "NULL" && $gate ni $macro_gates} {
        lappend macro_gates $gate
      }
    }
  }
}
puts "cts: [llength $macro_gates] macro clock gates"

# Park the macro clock gates off core_clk while the register trees are built
# The macros are to be clocked about 0.8 ns ahead of the registers at the slow corner, which no balanced tree
# gives, so their gates get a tree of their own from the clock port, and the register tree is delayed at its root.
set parked [odb::dbNet_create $block macro_clock_parked]
foreach gate $macro_gates {
  set clock_pin [$gate findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $parked
}

# Move each macro clock gate beside its macro's clock pins
# The gate drives the macro's clock pins alone, and a gate left far away broke their 0.6 ns slew limit.
foreach gate $macro_gates {
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    set macro [$iterm getInst]
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    set pin [$iterm getBBox]
    set body [$macro getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set gap [expr {round(8.0 * $dbu)}]
    set y [expr {[$pin yMin] < ([$body yMin] + [$body yMax]) / 2 ? [$body yMin] - $gap : [$body yMax] + $gap}]
    $gate setLocation $x $y
    break
  }
}
detailed_placement

# Build the register trees
# The kit's fanout limit of 8 holds on clock nets too. Clusters are kept to 80 um, because a wider one took sinks
# on both sides of a matrix bank, whose leaf net then ran round the bank (0.34 pF, 0.57 ns of slew at fast).
set_cts_config -sink_clustering_size 8 -sink_clustering_max_diameter 80
build_clock_tree 0.15

# Build the macro tree from a root buffer beside the clock port
set clock_port_net [[$block findBTerm core_clk] getNet]
set port_box [[[lindex [$clock_port_net getBTerms] 0] getBPins] getBBox]
set macro_root [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] macro_clock_root]
$macro_root setLocation [$port_box xMin] [$port_box yMin]
$macro_root setPlacementStatus PLACED
[$macro_root findITerm A] connect $clock_port_net
set macro_clock [odb::dbNet_create $block macro_clock]
[$macro_root findITerm X] connect $macro_clock
foreach gate $macro_gates {
  set clock_pin [$gate findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $macro_clock
}
odb::dbNet_destroy $parked
build_clock_tree 0.1 -clk_nets macro_clock
report_cts -out_file $report_dir/cts.txt
detailed_placement
repair_macro_clock_pins

# Time the trees
read_constraints_again
estimate_parasitics -placement
set macro_lead_target 0.8
set macro_lead_tolerance 0.05

# Return the mean lead of the macro clock pins over the core_clk registers at the slow corner
proc macro_lead {} {
  global report_dir
  set results [dict get [clock_report $report_dir/clock_trial.txt] func_slow core_clk]
  expr {[lindex [dict get $results registers] 1] - [lindex [dict get $results macros] 1]}
}

# Set the lead with delay cells behind the root of the register tree, or of the macro tree if the lead is too large
# Each step tries every delay cell and keeps the one that comes nearest the target.
proc try_delay {master side step} {
  global block db clock_port_net macro_root port_box
  set moved {}
  foreach iterm [$clock_port_net getITerms] {
    if {[$iterm isInputSignal] && (([$iterm getInst] eq $macro_root) == ($side eq "macros"))} {
      lappend moved $iterm
    }
  }
  set delay [odb::dbInst_create $block [$db findMaster $master] clock_delay_$step]
  set anchor [[[lindex $moved 0] getInst] getBBox]
  $delay setLocation [$anchor xMin] [$anchor yMin]
  $delay setPlacementStatus PLACED
  set delayed [odb::dbNet_create $block clock_delay_$step]
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $delayed
  }
  [$delay findITerm A] connect $clock_port_net
  [$delay findITerm X] connect $delayed
  estimate_parasitics -placement
  macro_lead
}

set delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_4 sg13g2_buf_1}
set lead [macro_lead]
puts [format "cts: macro lead %.3f ns before delay" $lead]
for {set step 0} {$step < 8 && abs($lead - $macro_lead_target) > $macro_lead_tolerance} {incr step} {
  set side [expr {$lead < $macro_lead_target ? "registers" : "macros"}]
  set best ""
  set best_lead $lead
  foreach master $delay_cells {
    trial_begin
    set tried [try_delay $master $side $step]
    trial_undo
    if {abs($tried - $macro_lead_target) < abs($best_lead - $macro_lead_target) - 0.01} {
      set best $master
      set best_lead $tried
    }
  }
  if {$best eq ""} {
    break
  }
  set lead [try_delay $best $side $step]
  puts [format "cts: %s before the %s, macro lead %.3f ns" $best $side $lead]
}

# Keep repair off the delay cells and the macro tree's root, which set the lead
foreach inst [$block getInsts] {
  if {[string match clock_delay_* [$inst getName]] || $inst eq $macro_root} {
    $inst setDoNotTouch 1
  }
}
detailed_placement
estimate_parasitics -placement
clock_report $report_dir/cts_clocks_before_repair.txt

# Repair slew, load and fanout, then setup and hold in every mode and corner
# Hold into the macros takes a margin of 0.1 ns, since their input hold reaches 1.1 ns at the slow corner.
repair_design
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement

estimate_parasitics -placement
report_scenes cts
clock_report $report_dir/cts_clocks.txt
save_stage 6_cts
