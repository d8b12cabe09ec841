# Parasitics as sign-off reads them
# Sign-off extracts the layout with the kit's rules, sets the resistance of each via cut, and scales all
# capacitance by 1.12 at the slow corner (maximum RC) and 0.88 at the fast one (minimum RC). Each scene of the
# flow takes its corner's factor, on the estimates of placement and global routing and on extracted wires.

set rc_scale {slow 1.12 fast 0.88}
set via_ohms {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

proc corner_of {scene} {
  lindex [split $scene _] end
}

# Estimates: the platform's values per layer and per wire kind, times the corner's factor
proc set_corner_rc {scenes} {
  global platform_dir rc_scale via_ohms
  set file [open $platform_dir/setRC.tcl]
  set text [read $file]
  close $file
  set values {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {[regexp {^set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)$} $line -> layer r c]} {
      lappend values [list -layer $layer] $r $c
    } elseif {[regexp {^set_wire_rc\s+(-signal|-clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)$} $line -> kind r c]} {
      lappend values [list wire $kind] $r $c
    } elseif {[regexp {^set_(layer|wire)_rc\s+-layer} $line] || [regexp {^set_wire_rc} $line]} {
      error "parasitics: unparsed line in $platform_dir/setRC.tcl: $line"
    }
  }
  if {[llength $values] < 3 * 7} {
    error "parasitics: $platform_dir/setRC.tcl gave [expr {[llength $values] / 3}] layer and wire values, 7 expected"
  }
  foreach scene $scenes {
    set scale [dict get $rc_scale [corner_of $scene]]
    foreach {target r c} $values {
      set c [expr {$c * $scale}]
      if {[lindex $target 0] eq "wire"} {
        set_wire_rc -corner $scene [lindex $target 1] -resistance $r -capacitance $c
      } else {
        set_layer_rc -corner $scene {*}$target -resistance $r -capacitance $c
      }
    }
    foreach {layer ohms} $via_ohms {
      if {$layer ne "Cont"} {
        set_layer_rc -corner $scene -via $layer -resistance [expr {$ohms / 1000.0}]
      }
    }
  }
  puts "parasitics: estimates per scene at [join [lmap {corner scale} $rc_scale { format "%s %.2f" $corner $scale }] {, }] of the platform's capacitance"
}

proc set_via_resistance {} {
  global via_ohms
  foreach {layer ohms} $via_ohms {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
}

# Extracted wires: one extraction, written once per corner with the corner's capacitance unit
proc annotate_extracted {rules spef_dir scenes} {
  global rc_scale
  set_via_resistance
  extract_parasitics -ext_model_file $rules
  file mkdir $spef_dir
  write_spef $spef_dir/nominal.spef
  set file [open $spef_dir/nominal.spef]
  set head [read $file 4096]
  close $file
  if {![regexp -line {^\*C_UNIT 1 PF$} $head]} {
    error "parasitics: $spef_dir/nominal.spef has no '*C_UNIT 1 PF' line"
  }
  dict for {corner scale} $rc_scale {
    exec sed "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $spef_dir/nominal.spef > $spef_dir/$corner.spef
  }
  foreach scene $scenes {
    read_spef -corner $scene $spef_dir/[corner_of $scene].spef
  }
}
