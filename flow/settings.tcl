# Harbor-EQ layout settings

# Design
set design harbor_eq
set build_dir build/pnr
if {[info exists ::env(PNR_BUILD_DIR)]} {
  set build_dir $::env(PNR_BUILD_DIR)
}
set netlist build/synth/harbor_eq.v
if {[info exists ::env(PNR_NETLIST)]} {
  set netlist $::env(PNR_NETLIST)
}
set threads 4
if {[info exists ::env(PNR_THREADS)]} {
  set threads $::env(PNR_THREADS)
}

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set buffer_macro RM_IHPSG13_1P_256x48_c2_bm_bist
set matrix_macro RM_IHPSG13_2P_256x32_c2_bm_bist
set macro_lefs [list $sram_dir/lef/$buffer_macro.lef $sram_dir/lef/$matrix_macro.lef]
set slow_libs [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $sram_dir/lib/${buffer_macro}_slow_1p08V_125C.lib $sram_dir/lib/${matrix_macro}_slow_1p08V_125C.lib]
set fast_libs [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $sram_dir/lib/${buffer_macro}_fast_1p32V_m55C.lib $sram_dir/lib/${matrix_macro}_fast_1p32V_m55C.lib]
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dfrbpq_* sg13g2_dfrbp_1}

# Modes and their constraints
set mode_sdcs [list \
  func constraints/func.sdc \
  scan_shift constraints/scan_shift.sdc \
  mbist constraints/mbist.sdc]
if {[info exists ::env(PNR_SDC_DIR)]} {
  set mode_sdcs [string map [list constraints/ $::env(PNR_SDC_DIR)/] $mode_sdcs]
}

# Floorplan
set core_utilization 0.66
# The outline of the plan's Outline section, sized from the first full pass's routed cell area at 66%
set core_width 2897.28
set core_height 1931.58
set utilization_tolerance 0.04
set core_aspect 1.5
set core_margin 10.0
set site_width 0.48
set row_height 3.78
set buffer_channel 80.0
set south_strip 100.0
set matrix_column_gap 120.0
# Matrix rows 2 and 3 face away from each other; their layouts break Metal2 and N-well spacing where they abut
set matrix_row_gap 3.78
set zone_spacing 4.0
set west_street 120.0
set halo_pin_side 4.0
set halo_other_side 2.0
set mouth_depth 30.0
set mouth_density 50
set pin_pitch 4.8
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2

# Scan
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan_enable_port test_scan_en

# Power grid
set rail_width 0.44
set metal5_width 2.2
set metal5_pitch 11.34
set strap_edge_clearance 0.25
set rail_stack_columns 4
set topmetal1_width 30.0
set topmetal1_straps 3
set topmetal1_tie_width 8.0
set topmetal1_tie_pitch 75.6
set topmetal1_tie_gap 5.0
set feed_rows {0.25 0.75}

# Routing layers
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5

# Capacity held back from global routing on each layer
# The cells' pins crowd Metal2 and the macros' pins sit on it, so its capacity is cut hardest.
set route_layer_adjustments {Metal2 0.5 Metal3 0.4 Metal4 0.15 Metal5 0.15}
if {[info exists ::env(ROUTE_ADJUSTMENTS)]} {
  set route_layer_adjustments $::env(ROUTE_ADJUSTMENTS)
}
set grid_layers {Metal1 Metal5 TopMetal1}

# Placement
set place_density 0.70
set place_seed 1
set macro_clock_early_slow 0.8
set macro_clock_early_fast 0.35
set read_register_reach 30.0
set channel_buffer sg13g2_buf_8
set tie_cells {sg13g2_tiehi sg13g2_tielo}
