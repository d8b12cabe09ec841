# Clock skew and insertion report

# Return the mean of early and late arrival of a clock's rising edge at a pin, in ns, or "" when none
proc clock_arrival {pin clock scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 6 $pin }
  if {[regexp "\\($clock \\^\\) r (\[-0-9.e]+):(\[-0-9.e]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# Tell whether a clock pin is a register's, not a macro's or a clock gate's
proc register_sink {pin} {
  set cell [get_property $pin instance]
  set inst [[ord::get_db_block] findInst [get_full_name $cell]]
  if {[[$inst getMaster] isBlock]} {
    return 0
  }
  foreach out [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $out]} {
      return 0
    }
  }
  return 1
}

# Report skew and insertion of every clock group at the slow and fast functional scenes
# The groups are each clock's registers and its macro clock pins. The mean register arrival is what the port budgets follow.
proc clock_report {file} {
  set out [open $file w]
  set block [ord::get_db_block]
  set macro_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[string match *CLK [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
          lappend macro_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
      }
    }
  }
  puts $out [format "%-10s %-10s %-9s %6s %9s %9s %9s %9s" scene clock group pins min_ns mean_ns max_ns skew_ns]
  set results {}
  foreach scene {func_slow func_fast} {
    foreach clock [lsort [lmap c [all_clocks] {get_name $c}]] {
      set groups [list registers [all_registers -clock $clock -edge_triggered -clock_pins]]
      if {$clock eq "core_clk"} {
        lappend groups macros $macro_pins
      }
      foreach {group pins} $groups {
        set times {}
        foreach pin $pins {
          if {$group eq "registers" && ![register_sink $pin]} {
            continue
          }
          set time [clock_arrival $pin $clock $scene]
          if {$time ne ""} {
            lappend times $time
          }
        }
        if {![llength $times]} {
          continue
        }
        set min [tcl::mathfunc::min {*}$times]
        set max [tcl::mathfunc::max {*}$times]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        dict set results $scene $clock $group [list $min $mean $max]
        puts $out [format "%-10s %-10s %-9s %6d %9.3f %9.3f %9.3f %9.3f" $scene $clock $group [llength $times] $min $mean $max [expr {$max - $min}]]
      }
    }
    if {[dict exists $results $scene core_clk macros]} {
      set early [expr {[lindex [dict get $results $scene core_clk registers] 1] - [lindex [dict get $results $scene core_clk macros] 1]}]
      puts $out [format "%-10s macro clock pins lead the core_clk registers by %.3f ns on average" $scene $early]
      puts "clock report: $scene macros lead core_clk registers by [format %.3f $early] ns"
    }
  }
  close $out
  return $results
}
