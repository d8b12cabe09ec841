# Timing with and without metal fill

source flow/settings.tcl
set be_dir build/be
if {[info exists ::env(BE_BUILD_DIR)]} {
  set be_dir $::env(BE_BUILD_DIR)
}
set fill_dir build/fill_timing
if {[info exists ::env(FILL_BUILD_DIR)]} {
  set fill_dir $::env(FILL_BUILD_DIR)
}
set step $::env(FILL_STEP)
source flow/parasitics.tcl

# Read the kit's layers and cells
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}

if {$step eq "extract"} {
  set layout $::env(FILL_LAYOUT)

  # Read the layout, with or without the fill net
  set started [clock seconds]
  read_def $::env(FILL_DEF)
  puts "fill timing: read $::env(FILL_DEF) in [expr {[clock seconds] - $started}] s"

  # Check that every fill rectangle of the DEF reached the database
  set fill_net [[ord::get_db_block] findNet metal_fill]
  set written [exec awk {/\+ RECT / {count++} END {print count + 0}} $::env(FILL_DEF)]
  set read 0
  if {$fill_net ne "NULL"} {
    foreach swire [$fill_net getSWires] {
      incr read [llength [$swire getWires]]
    }
  }
  if {$read != $written} {
    error "fill timing: the DEF has $written fill rectangles, and the database holds $read"
  }
  if {$read > 0} {
    puts "fill timing: $read fill rectangles on net metal_fill"
  }

  # Extract the layout as sign-off does
  # The cut resistances and the unnamed process corner are sign-off's, so the unfilled layout gives its SPEF exactly.
  set_via_resistance
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $fill_dir/$layout.spef
  puts "fill timing: extracted $layout in [expr {[clock seconds] - $started}] s"

  # Scale the capacitance for each corner through the SPEF unit, as sign-off does
  if {[catch {exec grep -m 1 -x {\*C_UNIT 1 PF} $fill_dir/$layout.spef}]} {
    error "fill timing: $fill_dir/$layout.spef has no '*C_UNIT 1 PF' line"
  }
  dict for {corner scale} $rc_scale {
    exec sed "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $fill_dir/$layout.spef > $fill_dir/${layout}_$corner.spef
  }
  file delete $fill_dir/$layout.spef
  puts "fill timing: wrote the slow and fast SPEF of $layout"
  exit
}

if {$step ne "time"} {
  error "fill timing: FILL_STEP is extract or time, not $step"
}

# Read one corner's libraries and the final layout
set name $::env(FILL_RUN)
if {![regexp {^(unfilled|filled)_(.+)_(slow|fast)$} $name -> layout mode corner] || ![dict exists $mode_sdcs $mode]} {
  error "fill timing: FILL_RUN is LAYOUT_MODE_CORNER, not $name"
}
set started [clock seconds]
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
read_def $be_dir/9_final.def
set spef $fill_dir/${layout}_$corner.spef
read_spef $spef

# Read the mode's constraints behind the built tree and time with propagated clocks and OCV
# The SPEF is read again behind the constraints, because a load set after the first arrival query keeps its old
# reduced model until the parasitics are read again.
set clock_tree_built 1
read_sdc [dict get $mode_sdcs $mode]
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $spef
report_parasitic_annotation

# Write the worst endpoints, and the nets that cells drive on the paths of the first 20
set table [open $fill_dir/$name.tsv.part w]
set scene [sta::cmd_scene]
foreach {side check} {max setup min hold} {
  puts $table [join [list worst $check [worst_slack -$side] [total_negative_slack -$side]] \t]
  set ends [find_timing_paths -path_delay $side -group_path_count 200 -endpoint_path_count 1 -sort_by_slack]
  set rank 0
  foreach end $ends {
    set endpoint [get_full_name [get_property $end endpoint]]
    puts $table [join [list end $check $endpoint [get_property $end slack]] \t]
    if {[incr rank] > 20} {
      continue
    }
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      set net [get_nets -of_objects $pin]
      puts $table [join [list net $check $endpoint [get_full_name $net] [expr {[$net capacitance $scene max] * 1e15}]] \t]
    }
  }
  report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format end \
    > $fill_dir/${name}_$check.rpt
  report_checks -path_delay $side -group_path_count 3 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 4 >> $fill_dir/${name}_$check.rpt
}
close $table
file rename -force $fill_dir/$name.tsv.part $fill_dir/$name.tsv
puts [format "fill timing: %-28s setup %7.3f ns  hold %7.3f ns  in %d s" $name [worst_slack -max] [worst_slack -min] \
  [expr {[clock seconds] - $started}]]
