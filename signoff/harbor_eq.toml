include = "signoff/harbor_eq.limits.toml"
design = "design.json"

# Synthesized netlist, final layout and GDS of the flow
[files]
synth = "build/synth/harbor_eq.v"
def = "build/be/9_final.def"
gds = "build/be/harbor_eq.gds"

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
from = ["u_reg_port.request_q"]
reason = "reg_req is registered on reg_clk and the registered request passes a two-flop synchronizer on core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.hold_we", "u_reg_port.hold_addr", "u_reg_port.hold_wdata"]
reason = "write enable, address and data are held in reg_clk flops from the edge at which the registered request rises to the end of the transfer, and the core uses them only once the synchronized request is seen"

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

# Reset state of each side, seen by the other
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.reg_ready", "u_reg_port.core_ready"]
reason = "each side marks itself out of reset in a flop of its own clock, which passes a two-flop synchronizer into the other clock and clears that side's handshake flops synchronously"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
reason = "each reset is asserted asynchronously and released through a two-flop reset synchronizer, and core_rst_n also clears the reg_ack flop through a reset synchronizer on reg_clk"

# BIST request
[[crossing]]
scheme = "synchroniser"
from = ["test_mbist_en"]
reason = "the BIST enable is an outside pin and passes a two-flop synchronizer on core_clk"

# Feed points of the chip's TopMetal2 grid on the TopMetal1 straps, as the power grid stage writes them
[power]
sources.VDD = [["TopMetal1", 2305.28, 468.72], ["TopMetal1", 2305.28, 1406.16], ["TopMetal1", 1379.20, 468.72], ["TopMetal1", 1379.20, 1406.16], ["TopMetal1", 453.12, 468.72], ["TopMetal1", 453.12, 1406.16]]
sources.VSS = [["TopMetal1", 2345.28, 468.72], ["TopMetal1", 2345.28, 1406.16], ["TopMetal1", 1419.20, 468.72], ["TopMetal1", 1419.20, 1406.16], ["TopMetal1", 493.12, 468.72], ["TopMetal1", 493.12, 1406.16]]
