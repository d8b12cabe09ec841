# Port budgets in the functional and BIST modes

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]

# Sample stream
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tuser s_axis_tvalid}]
set_input_delay {*}$core_outside -max 2.6 $stream_inputs
set_input_delay {*}$core_outside -min 0.0 $stream_inputs
set_output_delay {*}$core_outside -max 2.6 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0.0 [get_ports s_axis_tready]

# Equalized stream
set stream_outputs [get_ports {m_axis_tdata[*] m_axis_tuser m_axis_tvalid}]
set_output_delay {*}$core_outside -max 2.9 $stream_outputs
set_output_delay {*}$core_outside -min 0.0 $stream_outputs
set_input_delay {*}$core_outside -max 2.9 [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0.0 [get_ports m_axis_tready]

# Register port
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*] reg_irq}]
set_input_delay {*}$reg_outside -max 22.0 $register_inputs
set_input_delay {*}$reg_outside -min 0.0 $register_inputs
set_output_delay {*}$reg_outside -max 22.0 $register_outputs
set_output_delay {*}$reg_outside -min 0.0 $register_outputs

# Resets
set_input_delay {*}$core_outside -max 2.6 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0.0 [get_ports core_rst_n]
set_input_delay {*}$reg_outside -max 2.6 [get_ports reg_rst_n]
set_input_delay {*}$reg_outside -min 0.0 [get_ports reg_rst_n]

# Each reset asserts asynchronously and is released through two-flop reset synchronizers, so no clock edge times it.
# Bound it to one core_clk period beyond its 2.6 ns budget, and drop the hold and removal checks.
# The bound keeps the clock latency at both ends, because the budget counts from the mean clock arrival.
set_max_delay 9.05 -from [get_ports {core_rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

# Test ports
set test_inputs [get_ports {test_mode test_scan_en test_mbist_en}]
set test_outputs [get_ports {test_mbist_done test_mbist_fail}]
set_input_delay {*}$core_outside -max 2.6 $test_inputs
set_input_delay {*}$core_outside -min 0.0 $test_inputs
set_output_delay {*}$core_outside -max 2.6 $test_outputs
set_output_delay {*}$core_outside -min 0.0 $test_outputs

# Scan chains 0 to 6 on core_clk
set core_scan_inputs [get_ports {test_scan_in[0] test_scan_in[1] test_scan_in[2] test_scan_in[3] test_scan_in[4] test_scan_in[5] test_scan_in[6]}]
set core_scan_outputs [get_ports {test_scan_out[0] test_scan_out[1] test_scan_out[2] test_scan_out[3] test_scan_out[4] test_scan_out[5] test_scan_out[6]}]
set_input_delay {*}$core_outside -max 2.6 $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max 2.6 $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs

# Scan chain 7 on reg_clk, which the stitching gives the reg_clk flops
set_input_delay {*}$reg_outside -max 2.6 [get_ports {test_scan_in[7]}]
set_input_delay {*}$reg_outside -min 0.0 [get_ports {test_scan_in[7]}]
set_output_delay {*}$reg_outside -max 2.6 [get_ports {test_scan_out[7]}]
set_output_delay {*}$reg_outside -min 0.0 [get_ports {test_scan_out[7]}]
