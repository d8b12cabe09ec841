# Scan shift mode

# Clocks
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]

# Shifting opens every clock gate, bypasses both reset synchronizers and selects the scan input of every flop.
set_case_analysis 1 [get_ports {test_mode test_scan_en}]

source [file join [file dirname [info script]] environment.sdc]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]

# Ports on core_clk, with scan chains 0 to 6
set core_inputs [get_ports {s_axis_tdata[*] s_axis_tuser s_axis_tvalid m_axis_tready core_rst_n test_mode test_scan_en test_mbist_en
  test_scan_in[0] test_scan_in[1] test_scan_in[2] test_scan_in[3] test_scan_in[4] test_scan_in[5] test_scan_in[6]}]
set core_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tuser m_axis_tvalid test_mbist_done test_mbist_fail
  test_scan_out[0] test_scan_out[1] test_scan_out[2] test_scan_out[3] test_scan_out[4] test_scan_out[5] test_scan_out[6]}]
set_input_delay {*}$core_outside -max 10.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 10.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# Ports on reg_clk, with scan chain 7, which the stitching gives the reg_clk flops
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] reg_rst_n test_scan_in[7]}]
set register_outputs [get_ports {reg_ack reg_rdata[*] reg_irq test_scan_out[7]}]
set_input_delay {*}$reg_outside -max 10.0 $register_inputs
set_input_delay {*}$reg_outside -min 0.0 $register_inputs
set_output_delay {*}$reg_outside -max 10.0 $register_outputs
set_output_delay {*}$reg_outside -min 0.0 $register_outputs

# With the synchronizers bypassed each reset reaches every flop of its domain and any output that it gates, and it still
# asserts asynchronously. The tester holds it steady while it shifts, so bound it to one shift period, the budgets at
# both ends included, and drop the hold and removal checks.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

# test_mbist_en enters its two-flop synchronizer on core_clk at any time and has no effect while test_mode is 1.
# Bound it like the resets and drop the hold check.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports test_mbist_en]
set_false_path -hold -from [get_ports test_mbist_en]

source [file join [file dirname [info script]] crossings.sdc]
