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
# The macros are to be clocked about 0.8 ns ahead of the registers at the slow corner, which no balanced tree gives,
# so their gates get a branch of their own from the clock port.
set parked [odb::dbNet_create $block macro_clock_parked]
foreach gate $macro_gates {
  set clock_pin [$gate findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $parked
}

# Build the register trees
# The kit's fanout limit of 8 holds on clock nets too.
set_cts_config -sink_clustering_size 8
clock_tree_synthesis -max_skew 0.15
report_cts -out_file $report_dir/cts.txt

# Hang the macro clock gates on their own branch from the clock port
set clock_port_net [[$block findBTerm core_clk] getNet]
set loads {}
foreach gate $macro_gates {
  lassign [centre $gate] x y
  lappend loads [list $x $y [$gate findITerm CLK]]
}
grow_tree $clock_port_net $loads macro_clock sg13g2_buf_8
odb::dbNet_destroy $parked
repair_clock_nets
detailed_placement

# Time the trees
read_constraints_again
estimate_parasitics -placement

# Return the mean lead of the macro clock pins over the core_clk registers at the slow corner
proc macro_lead {} {
  global report_dir
  set results [clock_report $report_dir/clock_trial.txt]
  expr {[lindex [dict get $results func_slow core_clk registers] 1] - [lindex [dict get $results func_slow core_clk macros] 1]}
}

# Set the macro lead with delay cells at the root of the register tree or of the macro branch
# Each step tries the largest cell first and takes it back if it overshoots.
set macro_lead_target 0.8
set macro_lead_tolerance 0.05
set delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
set lead [macro_lead]
puts [format "cts: macro lead %.3f ns before delay" $lead]
set step 0
set candidates $delay_cells
while {abs($lead - $macro_lead_target) > $macro_lead_tolerance && [llength $candidates]} {
  set candidates [lassign $candidates master]
  set side [expr {$lead < $macro_lead_target ? "registers" : "macros"}]
  set moved {}
  foreach iterm [$clock_port_net getITerms] {
    if {[$iterm isInputSignal] && ([string match macro_clock_* [[$iterm getInst] getName]] == ($side eq "macros"))} {
      lappend moved $iterm
    }
  }
  begin_trial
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
  set tried [macro_lead]
  if {abs($tried - $macro_lead_target) < abs($lead - $macro_lead_target)} {
    end_trial -keep
    puts [format "cts: %s before the %s, macro lead %.3f ns" $master $side $tried]
    set lead $tried
    set candidates $delay_cells
    incr step
  } else {
    end_trial -undo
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
