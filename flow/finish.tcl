# Antennas, filler cells, the final database and the GDS

source flow/stage.tcl
read_db $be_dir/8_eco.odb
read_constraints
read_constraints_again
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Repair antennas on the routed nets and route the repairs
check_antennas -report_file $report_dir/antenna_routed.rpt
set antennas [ant::antenna_violation_count]
puts "finish: $antennas antenna violations after routing"
if {$antennas > 0} {
  repair_antennas sg13g2_antennanp -ratio_margin 10
  detailed_placement
  detailed_route -output_drc $report_dir/antenna_route_drc.rpt -or_seed 1 -verbose 0
  check_antennas -report_file $report_dir/antenna_final.rpt
  set antennas [ant::antenna_violation_count]
  puts "finish: $antennas antenna violations after repair"
}

# Fill the rows with plain filler cells
# Decap cells are no fillers here, because they break Metal1 spacing (M1.b) when placed after routing.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# Check the wiring once more
check_routes $report_dir/final_drc.rpt
set report [open $report_dir/final_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts "finish: $violations routing violations, $antennas antenna violations"

# Rename every net that shares its name with an instance
# Verilog keeps cells and wires in one namespace, so a netlist written with both names can't be read back.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename "${name}_net"
    incr renamed
  }
}
puts "finish: $renamed nets renamed off their instances' names"

save_stage 9_final
write_verilog $be_dir/harbor_eq.v

# Time the final database on extracted parasitics
source scripts/clock_report.tcl
annotate_extracted $platform_dir/rcx_patterns.rules $be_dir/final_parasitics $scenes
report_scenes final
write_endpoints $report_dir/final_endpoints.tsv
clock_report $report_dir/final_clocks.txt

# The nets of every path that comes within fill_clear_ns of failing at setup, in any mode and corner
# The metal fill keeps further from their wires than from others, because fill beside a wire adds to its capacitance
# and sign-off's extraction, which reads the DEF, does not see it.
set fill_clear_ns 0.35
set critical [dict create]
set critical_paths 0
foreach scene $scenes {
  foreach path_end [find_timing_paths -scene $scene -path_delay max -group_path_count 200000 -endpoint_path_count 1 \
      -slack_max $fill_clear_ns] {
    incr critical_paths
    foreach pin [[$path_end path] pins] {
      set net [$pin net]
      if {$net ne "NULL" && $net ne ""} {
        dict set critical [[sta::sta_to_db_net $net] getName] 1
      }
    }
  }
}
set file [open $report_dir/fill_clear_nets.txt w]
puts $file [join [lsort [dict keys $critical]] \n]
close $file
puts "finish: [dict size $critical] nets on $critical_paths paths within $fill_clear_ns ns of failing at setup"

# Merge the cells' layouts into the GDS and fill every layer
set gds_dir $platform_dir/gds
set merge [list $::env(PYTHON_EXE) scripts/gds_merge.py --def $be_dir/9_final.def --map $platform_dir/sg13g2.map \
  --allow-empty {RM_IHPSG13_[12]P_BITKIT_} --out $be_dir/9_final_unfilled.gds --lef $tech_lef --lef $cell_lef]
foreach lef $macro_lefs {
  lappend merge --lef $lef
}
lappend merge --gds $gds_dir/sg13g2_stdcell.gds
foreach macro [list $buffer_macro $matrix_macro] {
  lappend merge --gds $sram_dir/gds/$macro.gds
}
exec {*}$merge >@ stdout 2>@ stderr
exec $::env(PYTHON_EXE) scripts/critical_wires.py --def $be_dir/9_final.def --map $platform_dir/sg13g2.map \
  --lef $tech_lef --lef $cell_lef {*}[concat {*}[lmap lef $macro_lefs {list --lef $lef}]] \
  --nets $report_dir/fill_clear_nets.txt --out $be_dir/fill_clear_wires.gds >@ stdout 2>@ stderr
exec $::env(PYTHON_EXE) scripts/gds_fill.py --gds $be_dir/9_final_unfilled.gds --out $be_dir/harbor_eq.gds \
  --macro $buffer_macro --macro $matrix_macro --keep-clear $be_dir/fill_clear_wires.gds --jobs $threads \
  >@ stdout 2>@ stderr
puts "finish: wrote $be_dir/harbor_eq.gds"
