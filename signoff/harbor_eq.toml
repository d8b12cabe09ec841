include = "signoff/harbor_eq.limits.toml"
design = "design.json"

# SRAM macros of the kit
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Modes, the functional one first
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# Scan chains are stitched in the layout
[[inserted]]
hold = { test_scan_en = 0 }
ports = ["test_scan_in*", "test_scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by placement after synthesis, so the RTL ties test_scan_out to 0 and leaves test_scan_in and test_scan_en unread"

# Register port into core_clk
[[crossing]]
scheme = "synchroniser"
from = ["reg_req"]
reason = "the request from the reg_clk master passes a two-flop synchronizer on core_clk"

[[crossing]]
scheme = "qualified"
from = ["reg_we", "reg_addr", "reg_wdata"]
reason = "the master holds write enable, address and data stable while reg_req is high, and the core takes them only in the cycle in which the synchronized request is first seen"

# Acknowledge, interrupt and read data into reg_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.core_ack"]
reason = "the core's acknowledge passes a two-flop synchronizer on reg_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.irq"]
reason = "the interrupt is a core_clk flop and passes a two-flop synchronizer on reg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.read_hold"]
reason = "read data is loaded once per transfer before the core raises its acknowledge, and is captured in reg_clk flops only on the edge after the synchronized acknowledge rises"

# Reset copies between the two domains
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
reason = "each reset is asserted asynchronously and released through a two-flop reset synchronizer in core_clk and in reg_clk, which clears the other domain's handshake synchronizer"

# BIST request
[[crossing]]
scheme = "synchroniser"
from = ["test_mbist_en"]
reason = "the BIST enable is an outside pin and passes a two-flop synchronizer on core_clk"
