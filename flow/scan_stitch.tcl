# Scan stitching

source flow/stage.tcl
read_db $build_dir/3_place.odb
read_constraints
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Lift the buffer channel fences
# They served global placement. Left in place, they would push the clock and hold buffers that later stages
# add beside the read registers and macro pins out of the channels.
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

set chain_count 8
set band_height [expr {4 * $row_height}]
set scan_buffer sg13g2_buf_2

# Trace a clock pin back through buffers, inverters and clock gates to its port
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set inst [$driver getInst]
      foreach pin {CLK A} {
        set input [$inst findITerm $pin]
        if {$input ne "NULL"} {
          set next [$input getNet]
          break
        }
      }
    }
    set net $next
  }
  return ""
}

# Tell whether a clock pin is driven through a clock gate
proc clock_gated {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    set next "NULL"
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set inst [$driver getInst]
      if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
        return 1
      }
      set input [$inst findITerm A]
      if {$input ne "NULL"} {
        set next [$input getNet]
      }
    }
    set net $next
  }
  error "scan stitch: the clock of [[$iterm getInst] getName] reaches no port"
}

# Tell whether a flop's reset pin is on a net that no tie cell drives directly
# This looks at the net's own driver only. Placement buffers the tie nets of flops without a reset, so a flop behind
# such a buffer passes too, and in the 1.3 layout only chain 0 ends on a flop with a functional reset.
proc reset_untied {inst} {
  set reset [$inst findITerm RESET_B]
  if {$reset eq "NULL" || [$reset getNet] eq "NULL"} {
    return 0
  }
  foreach driver [[$reset getNet] getITerms] {
    if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

proc port_x {name} {
  global block dbu
  set box [[$block findBTerm $name] getBBox]
  expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}
}

# Order flops in serpentine bands, upwards or downwards
proc sort_bands {flops up} {
  global band_height
  set keyed {}
  foreach flop $flops {
    lassign $flop x y
    set band [expr {int(floor($y / $band_height))}]
    set band [expr {$up ? $band : -$band}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $flop]
  }
  set keyed [lsort -real -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  lmap item $keyed { lindex $item 2 }
}

# Collect the scan flops by clock domain
set domains [dict create]
set first_stages 0
set gated_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {$port eq ""} {
    error "scan stitch: [$inst getName] has no clock port"
  }
  # The first flop of a synchronizer is named stage in both synchronizer wrappers.
  set first [regexp {(^|\.)stage(\\?\[[0-9]+\\?\])?(\$|$)} [$inst getName]]
  incr first_stages $first
  set gated [clock_gated [$inst findITerm CLK]]
  incr gated_flops $gated
  lassign [centre $inst] x y
  dict lappend domains $port [list $x $y $inst $first $gated [reset_untied $inst]]
}
dict for {port flops} $domains {
  puts "scan stitch: $port has [llength $flops] scan flops"
}
puts "scan stitch: $first_stages synchronizer first stages, $gated_flops flops behind clock gates"

# Share the chains between the domains by flop count, at least one each, the largest domain taking the rest
set total 0
set sizes {}
dict for {port flops} $domains {
  incr total [llength $flops]
  lappend sizes [list $port [llength $flops]]
}
set sizes [lsort -integer -index 1 $sizes]
set shares {}
set given 0
foreach size [lrange $sizes 0 end-1] {
  lassign $size port count
  set share [expr {max(1, int(round($chain_count * $count / double($total))))}]
  dict set shares $port $share
  incr given $share
}
dict set shares [lindex $sizes end 0] [expr {$chain_count - $given}]

# Cut each domain into stripes of equal flop count across the die
# The domains take the scan ports in name order, so core_clk gets the low indices and reg_clk the last one,
# which the constraints can name. Within a domain the stripes take their ports in order across the south edge.
set chains {}
set next_port 0
foreach port [lsort [dict keys $domains]] {
  set flops [lsort -real -index 0 [dict get $domains $port]]
  set count [dict get $shares $port]
  set indices {}
  for {set i 0} {$i < $count} {incr i} {
    set index [expr {$next_port + $i}]
    lappend indices [list [port_x "test_scan_in\[$index\]"] $index]
  }
  set indices [lsort -real -index 0 $indices]
  incr next_port $count
  for {set i 0} {$i < $count} {incr i} {
    set from [expr {$i * [llength $flops] / $count}]
    set to [expr {($i + 1) * [llength $flops] / $count - 1}]
    lappend chains [list [lindex $indices $i 1] $port [lrange $flops $from $to]]
  }
}

# Stitch each chain from its scan input up one half and back down the other
set lo_master [$db findMaster sg13g2_tielo]
set report [open $report_dir/scan_chains.txt w]
foreach chain [lsort -integer -index 0 $chains] {
  lassign $chain index clock flops
  set split [lindex [lsort -real [lmap flop $flops { lindex $flop 0 }]] [expr {[llength $flops] / 2}]]
  set left {}
  set right {}
  foreach flop $flops {
    if {[lindex $flop 0] < $split} {
      lappend left $flop
    } else {
      lappend right $flop
    }
  }
  set order [concat [sort_bands $left 1] [sort_bands $right 0]]

  # Choose the flops at the chain's ends, since their paths reach the scan ports
  # The clocks check holds every register on a port path within 0.5 ns of its clock's mean arrival at each corner.
  # The tree builder hangs a clock gate's registers a whole subtree below the gate, and in release 1.2 a gated
  # estimator flop at the end of chain 2 came 0.648 ns after the mean at slow. So both ends are flops that no clock
  # gate drives. The last flop's reset pin is also on a net that no tie cell drives directly, which was meant to give
  # the scan output a known value after reset but does not see buffered tie nets (reset_untied), and it is no
  # synchronizer first stage, whose output would reach a port.
  set last [expr {[llength $order] - 1}]
  for {set j $last} {$j >= 0} {incr j -1} {
    lassign [lindex $order $j] x y inst first gated reset
    if {!$first && !$gated && $reset} {
      break
    }
  }
  if {$j < 0} {
    error "scan stitch: chain $index has no ungated flop with an untied reset that is no synchronizer first stage"
  }
  if {$j != $last} {
    set order [concat [lreplace $order $j $j] [list [lindex $order $j]]]
  }
  set moved_end [expr {$last - $j}]
  for {set k 0} {$k < $last} {incr k} {
    if {![lindex $order $k 4]} {
      break
    }
  }
  if {$k == $last} {
    error "scan stitch: chain $index has no ungated flop to start on"
  }
  if {$k != 0} {
    set order [concat [list [lindex $order $k]] [lreplace $order $k $k]]
  }
  puts "scan stitch: chain $index starts on the flop $k places in and ends on the flop $moved_end places from the end"

  # Buffer the scan input
  set in_net [[$block findBTerm "test_scan_in\[$index\]"] getNet]
  set in_buffer [odb::dbInst_create $block [$db findMaster $scan_buffer] "scan_in_buf_$index"]
  set box [[$block findBTerm "test_scan_in\[$index\]"] getBBox]
  $in_buffer setLocation [$box xMin] [$box yMin]
  $in_buffer setPlacementStatus PLACED
  [$in_buffer findITerm A] connect $in_net
  set previous [odb::dbNet_create $block "scan_in_$index"]
  [$in_buffer findITerm X] connect $previous

  # Chain the flops
  foreach flop $order {
    set inst [lindex $flop 2]
    set scan_in [$inst findITerm SCD]
    $scan_in disconnect
    $scan_in connect $previous
    set q [$inst findITerm Q]
    set previous [$q getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
      $q connect $previous
    }
  }

  # Take the tie off the scan output and drive it from the last flop
  set out_net [[$block findBTerm "test_scan_out\[$index\]"] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
      $iterm disconnect
      if {[[$tie getMaster] getName] eq [$lo_master getName]} {
        odb::dbInst_destroy $tie
      }
    }
  }
  set out_buffer [odb::dbInst_create $block [$db findMaster $scan_buffer] "scan_out_buf_$index"]
  lassign [centre [lindex $order end 2]] x y
  $out_buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $out_buffer setPlacementStatus PLACED
  [$out_buffer findITerm A] connect $previous
  [$out_buffer findITerm X] connect $out_net

  puts $report [format "chain %d clock %s flops %d first %s last %s" $index $clock [llength $order] \
    [[lindex $order 0 2] getName] [[lindex $order end 2] getName]]
  puts "scan stitch: chain $index on $clock with [llength $order] flops"
}
close $report

# Build buffer trees on the test nets
# The test inputs are held by case analysis in every mode, so repair leaves their loads on one net.
proc buffer_tree {net_name} {
  global block db dbu tree_buffer
  set net [$block findNet $net_name]

  # Gather the sinks behind the buffers and inverters that placement put on the net, and take those cells out
  # A sink behind an odd number of inverters keeps its polarity through an inverter of its own at the root.
  set sinks {0 {} 1 {}}
  set branches [list [list $net 0]]
  set removed 0
  while {[llength $branches]} {
    set branches [lassign $branches branch]
    lassign $branch branch_net parity
    foreach iterm [$branch_net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set flip -1
      if {[string match sg13g2_buf_* $master]} {
        set flip 0
        set output [[$inst findITerm X] getNet]
      } elseif {[string match sg13g2_inv_* $master]} {
        set flip 1
        set output [[$inst findITerm Y] getNet]
      }
      if {$flip >= 0 && $output ne "NULL" && [llength [$output getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        incr removed
        lappend branches [list $output [expr {$parity ^ $flip}]]
        continue
      }
      lassign [centre $inst] x y
      dict lappend sinks $parity [list $x $y $iterm]
    }
    if {$branch_net ne $net && [llength [$branch_net getITerms]] == 0} {
      odb::dbNet_destroy $branch_net
    }
  }
  puts "scan stitch: $net_name has [llength [dict get $sinks 0]] sinks and [llength [dict get $sinks 1]] inverted sinks behind $removed cells"

  grow_tree $net [dict get $sinks 0] ${net_name}_tree $tree_buffer
  set inverted [dict get $sinks 1]
  if {[llength $inverted]} {
    set x [expr {[tcl::mathop::+ {*}[lmap load $inverted { lindex $load 0 }]] / [llength $inverted]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $inverted { lindex $load 1 }]] / [llength $inverted]}]
    set inverter [odb::dbInst_create $block [$db findMaster sg13g2_inv_4] ${net_name}_invert]
    $inverter setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inverter setPlacementStatus PLACED
    set root [odb::dbNet_create $block ${net_name}_n]
    [$inverter findITerm Y] connect $root
    grow_tree $root $inverted ${net_name}_n_tree $tree_buffer
    [$inverter findITerm A] connect $net
  }
}

set tree_buffer sg13g2_buf_4
foreach port {test_scan_en test_mode} {
  buffer_tree $port
}

# Keep repair off the test trees
# Later repair rebuffered a scan enable branch into ten loads, past the fanout limit of 8, on nets that no mode times.
set kept 0
foreach inst [$block getInsts] {
  if {[regexp {^test_(scan_en|mode)_(n_)?tree_|^test_mode_invert$} [$inst getName]]} {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        $net setDoNotTouch 1
      }
    }
    incr kept
  }
}
foreach port {test_scan_en test_mode} {
  [$block findNet $port] setDoNotTouch 1
}
puts "scan stitch: $kept test tree cells kept from repair"

# Legalize the new buffers
detailed_placement
check_placement

save_stage 4_scan
