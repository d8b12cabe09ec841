# Hand-off views

source flow/settings.tcl
source flow/steps.tcl
set be_dir build/be
if {[info exists ::env(BE_BUILD_DIR)]} {
  set be_dir $::env(BE_BUILD_DIR)
}
set view_dir $be_dir/views
file mkdir $view_dir
set_thread_count $threads

# Take one corner a session
# With several corners loaded, a timing model takes the slow corner's clock-to-output for every corner.
set corner $::env(VIEW_CORNER)
set corner_libs [dict create \
  slow $slow_libs \
  fast $fast_libs \
  typ [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $sram_dir/lib/${buffer_macro}_typ_1p20V_25C.lib $sram_dir/lib/${matrix_macro}_typ_1p20V_25C.lib]]
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
read_db $be_dir/9_final.odb

# Read the functional constraints without the input drivers
# A driving cell would be counted into every arc of the model, and the chip's own drivers are timed at the top.
set sdc_dir $view_dir/sdc_$corner
file mkdir $sdc_dir
foreach {mode sdc} $mode_sdcs {
  foreach source [glob [file dirname $sdc]/*.sdc] {
    set in [open $source]
    set text [read $in]
    close $in
    set out [open $sdc_dir/[file tail $source] w]
    puts $out [regsub -all -line {^\s*set_driving_cell.*$} $text ""]
    close $out
  }
}
source $platform_dir/setRC.tcl
read_sdc $sdc_dir/[file tail [lindex $mode_sdcs 1]]
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $sdc_dir/[file tail [lindex $mode_sdcs 1]]
set_propagated_clock [all_clocks]

# Extract and write the timing view and the parasitics of this corner
extract_for_timing $platform_dir/rcx_patterns.rules
write_spef $view_dir/harbor_eq_$corner.spef
write_timing_model -library_name harbor_eq_$corner $view_dir/harbor_eq_$corner.lib
puts "views: wrote the $corner timing view"

# Write the corner-free views once, with the slow corner
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/harbor_eq.lef
  write_verilog $view_dir/harbor_eq.v
  write_verilog -include_pwr_gnd $view_dir/harbor_eq_power.v
  write_sdc -no_timestamp $view_dir/harbor_eq.sdc
  puts "views: wrote the LEF, the netlists and the constraints"
}
