# Timing of the metal-only change
source flow/stage.tcl
set eco_step $::env(ECO_TIMING_STEP)
set eco_def $::env(ECO_TIMING_DEF)
set eco_endpoints $::env(ECO_TIMING_ENDPOINTS)

read_def $eco_def
read_constraints
read_constraints_again

# Estimate the wires before routing, or extract them after it
# Before routing, every net takes placement estimates, so that the planned connections can be timed.
if {$eco_step eq "plan"} {
  estimate_parasitics -placement
} elseif {$eco_step eq "routed"} {
  annotate_extracted $platform_dir/rcx_patterns.rules $be_dir/eco_parasitics $scenes
  source scripts/clock_report.tcl
  clock_report $report_dir/final_clocks.txt
} else {
  error "eco_timing: unknown step $eco_step"
}
report_scenes eco_$eco_step

# Report the endpoints that the change touches, in every scene
set file [open $eco_endpoints]
set endpoints [lsearch -all -inline -not [split [string trim [read $file]] \n] {#*}]
close $file
set out [open $report_dir/eco_${eco_step}_endpoints.txt w]
puts $out [format "%-14s %-4s %9s  %-50s %s" scene side slack_ns endpoint launch]
set missing 0
foreach endpoint $endpoints {
  set pin [get_pins -quiet $endpoint]
  if {$pin eq ""} {
    puts "eco_timing: FAIL no pin $endpoint"
    incr missing
    continue
  }
  foreach scene $scenes {
    foreach side {max min} {
      set paths [find_timing_paths -scene $scene -path_delay $side -to $pin -group_path_count 1]
      if {[llength $paths] == 0} {
        puts $out [format "%-14s %-4s %9s  %-50s %s" $scene $side untimed $endpoint -]
        continue
      }
      set path_end [lindex $paths 0]
      set slack [expr {[$path_end slack] * 1e9}]
      set launch [get_full_name [lindex [[$path_end path] pins] end]]
      puts $out [format "%-14s %-4s %9.3f  %-50s %s" $scene $side $slack $endpoint $launch]
    }
  }
}
close $out
if {$missing > 0} {
  error "eco_timing: $missing endpoints not found"
}
puts "eco_timing: wrote $report_dir/eco_${eco_step}_endpoints.txt"
