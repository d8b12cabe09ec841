# Crossings between reg_clk and core_clk

# Register port into core_clk. The master holds reg_we, reg_addr and reg_wdata while reg_req is high, and the core takes
# them only once reg_req has passed its two-flop synchronizer. Bound these inputs to the functional budget of 22 ns plus
# one core_clk period, so that they settle on chip within a core cycle of the request, and drop the hold check.
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_max_delay 28.45 -ignore_clock_latency -from $register_inputs -to [get_clocks core_clk]
set_false_path -hold -from $register_inputs -to [get_clocks core_clk]

# Acknowledge, interrupt and read data into reg_clk. The acknowledge and the interrupt pass two-flop synchronizers. The
# read data is held in core_clk flops before the acknowledge rises, and reg_clk flops take it only on the edge after the
# synchronized acknowledge rises, at least two reg_clk cycles later. Bound these paths to one core_clk period and drop
# the hold check.
set_max_delay 6.45 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
