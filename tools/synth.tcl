# Synthesis of harbor_eq

# Take the netlist, the constraints and the sources from the command line
lassign $argv netlist sdc
set sources [lrange $argv 2 end]
set out_dir [file dirname $netlist]
set report_dir [file join $out_dir reports]
file mkdir $report_dir

# Read the slow corner, standard cells first for the units
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Read the technology and cell views for the wire estimate
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef -library $kit/sg13g2_sram/lef/$macro.lef
}

# Bar the cells that layout inserts or that must not appear
# Scan flops, hold delay cells, fill, decap and antenna diodes are placed by the layout flow, so flops map to plain ones here.
set_dont_use {
  sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp
  sg13g2_sdf* sg13g2_dlygate*
  sg13g2_dlh* sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sighold
  sg13g2_lgcp_1 sg13g2_dfrbp_2
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# Set the build rules
set threads 4
if {[info exists ::env(THREADS)]} {
  set threads [expr {min($::env(THREADS), 8)}]
}
set_thread_count $threads
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_keep_hierarchy -all -across

# Read the design and its constraints
read_rtl -top harbor_eq {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# Cut the reset ports for synthesis alone. Its timer keeps the reset synchronizers' bypass leg that case analysis removes
# in the functional mode, and would then optimize for false paths from the reset ports through the functional reset to
# the outputs. The layout times the resets with the constraints as written.
set_false_path -from [get_ports {core_rst_n reg_rst_n}]

# Keep every instantiated clock gate, including those that are always enabled
set clock_gates [get_cells -hierarchical -filter {ref_name == sg13g2_slgcp_1}]
puts "synth: keeping [llength $clock_gates] clock gates"
set_dont_touch $clock_gates

# Keep the reset synchronizers' bypass multiplexers as instantiated
set reset_muxes [get_cells -hierarchical -filter {ref_name == sg13g2_mux2_1}]
puts "synth: keeping [llength $reset_muxes] reset bypass multiplexers"
set_dont_touch $reset_muxes

# Build at high effort, which met the clock estimate where the default effort missed it by 0.4 ns
synthesize -effort high -stages [file join $out_dir stages]

# Write the netlist and the reports
write_netlist -flat -paths $netlist
report_results > [file join $report_dir results.txt]
report_cell_usage > [file join $report_dir cells.txt]
report_estimate -path_count 4 > [file join $report_dir estimate.txt]
report_checks -path_count 40 -format end > [file join $report_dir endpoints.txt]
report_checks -path_count 20 > [file join $report_dir paths.txt]
puts "synth: wrote $netlist"
