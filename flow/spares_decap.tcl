# Spare clusters and decap

source flow/stage.tcl
read_db $be_dir/4_scan.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Lift the partial blockages of the channel mouths
# They keep global placement from packing the mouths, but the legalizer treats them as full, which kept decap
# and spares out of the 120 um gap between the matrix columns.
set lifted 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
    incr lifted
  }
}
puts "spares: lifted $lifted partial blockages"

# Collect the free row area by row line, clear of macros and blockages
set row_height_dbu [expr {round($row_height * $dbu)}]
set core [$block getCoreArea]
array set row_spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set line [expr {([$box yMin] - [$core yMin]) / $row_height_dbu}]
  lappend row_spans($line) [list [$box xMin] [$box xMax]]
}
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc in_row {x y} {
  global row_spans core row_height_dbu
  set line [expr {int(floor(($y - [$core yMin]) / double($row_height_dbu)))}]
  if {![info exists row_spans($line)]} {
    return 0
  }
  foreach span $row_spans($line) {
    lassign $span x0 x1
    if {$x >= $x0 && $x < $x1} {
      return 1
    }
  }
  return 0
}

proc free {x y} {
  global blocked
  if {![in_row $x $y]} {
    return 0
  }
  foreach box $blocked {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return 0
    }
  }
  return 1
}

# Find the free place nearest to a point, searching rings out to a radius, in database units
proc nearest_free {x y radius} {
  global dbu
  set step [expr {round(5.0 * $dbu)}]
  if {[free $x $y]} {
    return [list $x $y]
  }
  for {set ring $step} {$ring <= $radius} {incr ring $step} {
    for {set dx -$ring} {$dx <= $ring} {incr dx $step} {
      foreach dy [list -$ring $ring] {
        if {[free [expr {$x + $dx}] [expr {$y + $dy}]]} {
          return [list [expr {$x + $dx}] [expr {$y + $dy}]]
        }
        if {[free [expr {$x + $dy}] [expr {$y + $dx}]]} {
          return [list [expr {$x + $dy}] [expr {$y + $dx}]]
        }
      }
    }
  }
  return {}
}

proc add_cell {master name x y} {
  global block db
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Place a spare cluster on every point of a square grid
# Each cluster holds a few sizes of common gates and one flop on core_clk. Gate inputs, the flop's data and
# reset are tied, and the flop stays on the clock so that the tree drives it. Gates and ties are kept from
# repair by dont_touch, and the flop is left free because the tree builder refuses a dont_touch sink.
set spare_pitch 130.0
set spare_gates {sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_inv_4 sg13g2_buf_4 sg13g2_a21oi_2 sg13g2_mux2_2}
set spare_flop sg13g2_dfrbpq_1
set clock_net [$block findNet core_clk]
set pitch [expr {round($spare_pitch * $dbu)}]
set clusters 0
set spare_cells {}

proc add_cluster {px py} {
  global block clusters spare_cells spare_gates spare_flop clock_net
  set prefix spare_$clusters
  set low [odb::dbNet_create $block ${prefix}_low]
  set high [odb::dbNet_create $block ${prefix}_high]
  set tie_low [add_cell sg13g2_tielo ${prefix}_tie_low $px $py]
  [$tie_low findITerm L_LO] connect $low
  set tie_high [add_cell sg13g2_tiehi ${prefix}_tie_high $px $py]
  [$tie_high findITerm L_HI] connect $high
  lappend spare_cells $tie_low $tie_high
  foreach master $spare_gates {
    set gate [add_cell $master ${prefix}_[string range $master 7 end] $px $py]
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
    lappend spare_cells $gate
  }
  set flop [add_cell $spare_flop ${prefix}_flop $px $py]
  [$flop findITerm D] connect $low
  [$flop findITerm RESET_B] connect $high
  [$flop findITerm CLK] connect $clock_net
  lappend spare_cells $flop
  incr clusters
}

set centres {}
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    set place [nearest_free $x $y [expr {$pitch / 2}]]
    if {[llength $place]} {
      lappend centres $place
    }
  }
}

# Add clusters where rows lie farther from every cluster than a grid of the pitch would leave them
# Grid points that fall on macros are moved or dropped, which leaves gaps beside the macros. Rows under the halos
# count too, although no cluster can stand there.
set reach [expr {$pitch / sqrt(2.0)}]
set sample [expr {round(10.0 * $dbu)}]
set points {}
for {set y [expr {[$core yMin] + $sample / 2}]} {$y < [$core yMax]} {incr y $sample} {
  for {set x [expr {[$core xMin] + $sample / 2}]} {$x < [$core xMax]} {incr x $sample} {
    if {[in_row $x $y]} {
      set nearest 1e18
      foreach centre $centres {
        lassign $centre cx cy
        set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
      }
      lappend points [list $x $y $nearest]
    }
  }
}
while {[llength $points]} {
  set farthest [lindex [lsort -real -index 2 $points] end]
  if {[lindex $farthest 2] <= $reach} {
    break
  }
  lassign $farthest fx fy
  set place [nearest_free $fx $fy [expr {round(20.0 * $dbu)}]]
  if {[llength $place]} {
    lassign $place fx fy
  }
  lappend centres [list $fx $fy]
  set points [lmap point $points {
    lassign $point x y nearest
    list $x $y [expr {min($nearest, hypot($x - $fx, $y - $fy))}]
  }]
}
foreach centre $centres {
  add_cluster {*}$centre
}
puts "spares: $clusters clusters of [expr {[llength $spare_gates] + 3}] cells at $spare_pitch um"

# Place decap in every tile of rows, in proportion to the cell area there
# Tiles of half the 50 um limit put decap into every 50 um square of rows. The share is set above 4% because
# the clock tree and repair add about a fifth to the cell area after this stage.
set decap_share 0.055
set decap_tile 25.0
set decap_master [$db findMaster sg13g2_decap_8]
set decap_area [expr {[$decap_master getWidth] * [$decap_master getHeight] / double($dbu * $dbu)}]
set tile [expr {round($decap_tile * $dbu)}]
set columns [expr {int(ceil(([$core xMax] - [$core xMin]) / double($tile)))}]
array set cell_area {}
set total_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match sg13g2_fill_* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set column [expr {(([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $tile}]
  set line [expr {(([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $tile}]
  set area [expr {[$box getDX] * [$box getDY] / double($dbu * $dbu)}]
  set key [expr {$line * $columns + $column}]
  if {![info exists cell_area($key)]} {
    set cell_area($key) 0.0
  }
  set cell_area($key) [expr {$cell_area($key) + $area}]
  set total_area [expr {$total_area + $area}]
}
set decaps 0
for {set y [$core yMin]} {$y < [$core yMax]} {incr y $tile} {
  for {set x [$core xMin]} {$x < [$core xMax]} {incr x $tile} {
    set key [expr {(($y - [$core yMin]) / $tile) * $columns + ($x - [$core xMin]) / $tile}]
    set area [expr {[info exists cell_area($key)] ? $cell_area($key) : 0.0}]
    set count [expr {max(1, int(round($decap_share * $area / $decap_area)))}]
    for {set k 0} {$k < $count} {incr k} {
      set px [expr {$x + round(($k + 0.5) * $tile / double($count))}]
      set py [expr {$y + $tile / 2}]
      set place [nearest_free $px $py [expr {$tile / 2}]]
      if {![llength $place]} {
        continue
      }
      add_cell sg13g2_decap_8 decap_$decaps {*}$place
      incr decaps
    }
  }
}
puts [format "spares: %d decap cells, %.1f um2, %.2f%% of %.0f um2 of cells" $decaps [expr {$decaps * $decap_area}] \
  [expr {100.0 * $decaps * $decap_area / $total_area}] $total_area]

# Join the supplies and legalize
global_connect
detailed_placement
check_placement

# Fix the spares and the decap in place, and keep the spare gates from repair
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name] || [string match decap_* $name]} {
    $inst setPlacementStatus FIRM
  }
}
foreach inst $spare_cells {
  if {![string match *_flop [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

save_stage 5_spares_decap
