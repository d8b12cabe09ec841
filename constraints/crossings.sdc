# Crossings between reg_clk and core_clk

# Register transfer into core_clk. The request and the register side's reset state pass two-flop synchronizers. The held
# write enable, address and data are loaded on the reg_clk edge that raises the request and stay until the transfer ends,
# and the core reads them only once it sees the synchronized request. One core_clk period bounds the skew between them,
# and the hold check is dropped.
set_max_delay 6.45 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]

# Acknowledge, interrupt, read data and the core's reset state into reg_clk. All but the read data pass two-flop
# synchronizers. The read data is held in core_clk flops before the acknowledge rises, and reg_clk flops take it only on
# the edge at which the synchronized acknowledge is seen, at least two reg_clk cycles later. One core_clk period bounds
# these paths, and the hold check is dropped.
set_max_delay 6.45 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
