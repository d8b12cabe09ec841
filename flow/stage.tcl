# Back-end stage set-up

source flow/settings.tcl
source flow/steps.tcl
source flow/parasitics.tcl
set be_dir build/be
if {[info exists ::env(BE_BUILD_DIR)]} {
  set be_dir $::env(BE_BUILD_DIR)
}
set report_dir $be_dir/reports
file mkdir $report_dir
set_thread_count $threads

# Read the kit at both corners
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lib [concat $slow_libs $fast_libs] {
  read_liberty $lib
}

# Read each mode's constraints once for each corner
# A mode per corner keeps the port budgets of each corner on that corner's own mean clock arrival.
proc read_constraints {} {
  global mode_sdcs slow_libs fast_libs platform_dir dont_use scenes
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
  set_corner_rc $scenes
  set_dont_use $dont_use
  set_mode func_slow
}

# Write the worst setup and hold slack of every scene
proc report_scenes {stage} {
  global scenes report_dir
  set summary [open $report_dir/${stage}_summary.txt w]
  foreach scene $scenes {
    report_checks -scene $scene -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
      -fields {slew cap fanout} > $report_dir/${stage}_${scene}_setup.rpt
    report_checks -scene $scene -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
      -fields {slew cap fanout} > $report_dir/${stage}_${scene}_hold.rpt
    set line [format "%-16s setup WNS %7.3f TNS %9.2f  hold WNS %7.3f TNS %9.2f" $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    puts "$stage: $line"
    puts $summary $line
  }
  close $summary
}

# Find the centre of an instance in microns
proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Split loads of {x y iterm} into groups of the fanout limit and span by halving the longer side
# The test nets are constant in every mode, so repair never sees their slew: a buffer that drove eight loads
# across the die broke the slew limit of the clock gates' test enables. Groups of three or more loads are
# therefore also split until their box is at most tree_span um in width plus height.
set tree_fanout 8
set tree_span 300.0
proc split_loads {loads} {
  global tree_fanout tree_span
  set xs [lmap load $loads { lindex $load 0 }]
  set ys [lmap load $loads { lindex $load 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [llength $loads]
  if {$count <= $tree_fanout && ($count <= 2 || $width + $height <= $tree_span)} {
    return [list $loads]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set loads [lsort -real -index $axis $loads]
  if {$count <= $tree_fanout} {
    set cut [expr {($count + 1) / 2}]
  } else {
    set groups [expr {($count + $tree_fanout - 1) / $tree_fanout}]
    set cut [expr {(($groups + 1) / 2) * $tree_fanout}]
  }
  concat [split_loads [lrange $loads 0 $cut-1]] [split_loads [lrange $loads $cut end]]
}

# Drive loads of {x y iterm} from a root net through a tree of buffers at the groups' centres
proc grow_tree {root loads prefix master} {
  global block db dbu
  set level 0
  set count 0
  while {[llength $loads] > 1} {
    set next {}
    foreach group [split_loads $loads] {
      set x [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 0 }]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / [llength $group]}]
      set name "${prefix}_${level}_[llength $next]"
      set buffer [odb::dbInst_create $block [$db findMaster $master] $name]
      $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $buffer setPlacementStatus PLACED
      set branch [odb::dbNet_create $block $name]
      [$buffer findITerm X] connect $branch
      foreach load $group {
        set iterm [lindex $load 2]
        $iterm disconnect
        $iterm connect $branch
      }
      lappend next [list $x $y [$buffer findITerm A]]
      incr count
    }
    set loads $next
    incr level
  }
  foreach load $loads {
    set iterm [lindex $load 2]
    $iterm disconnect
    $iterm connect $root
  }
  puts "tree: $prefix has $count buffers in $level levels"
}

# Save a stage as a database and a DEF
proc save_stage {name} {
  global be_dir
  write_db $be_dir/$name.odb
  write_def $be_dir/$name.def
}

# Read the constraints again behind a built tree, so that the port budgets follow the mean clock arrival
proc read_constraints_again {} {
  global mode_sdcs
  set ::clock_tree_built 1
  foreach {mode sdc} $mode_sdcs {
    foreach corner {slow fast} {
      set_mode ${mode}_$corner
      read_sdc -mode ${mode}_$corner $sdc
      set_propagated_clock [all_clocks]
    }
  }
  set_mode func_slow
}

# Write the slack of every endpoint on the worst paths of each scene, for the comparison with sign-off
proc write_endpoints {file} {
  global scenes
  set out [open $file w]
  foreach scene $scenes {
    foreach side {max min} {
      foreach path_end [find_timing_paths -scene $scene -path_delay $side -group_path_count 3000 -endpoint_path_count 1 \
          -sort_by_slack] {
        puts $out [join [list $scene $side [get_full_name [$path_end pin]] [format %.4f [expr {[$path_end slack] * 1e9}]]] \t]
      }
    }
  }
  close $out
}
