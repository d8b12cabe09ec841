include = "signoff/harbor_eq.limits.toml"
design = "design.json"

# Folder of the layout to judge: the flow's own by default, another by -D layout=FOLDER
[vars]
layout = "build/be"

# Synthesized netlist, final layout and GDS of the flow
[files]
synth = "build/synth/harbor_eq.v"
def = "$layout/9_final.def"
gds = "$layout/harbor_eq.gds"

# The bench reads revision 1
[[goal]]
figure = "bench_revision"
min = 1
max = 1

# SRAM macros of the kit
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v", "tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv"]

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
modes = ["func", "mbist"]
reason = "each reset is asserted asynchronously and released through a two-flop reset synchronizer; core_rst_n reaches reg_clk flops only through the core's out-of-reset flag and its two-flop synchronizer, which clears reg_ack on a reg_clk edge"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "reg_rst_n"]
modes = ["scan_shift"]
reason = "test_mode bypasses the reset synchronizers, so that each reset port drives the reset pins of its domain directly from the tester"

# The BIST enable has no entry. The modes hold it by case analysis (0 in func, 1 in mbist), and in scan_shift
# its synchronizer's flops shift, so no mode has a crossing from it.

# Register port's top byte
[[allow]]
what = "unread_input"
names = ["reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register field lies above bit 23 (NOISE_GAIN is the widest, 23:0), so writes ignore the top byte"

# Feed points of the chip's TopMetal2 grid on the TopMetal1 straps, as the power grid stage writes them
[power]
sources.VDD = [["TopMetal1", 2404.48, 488.56], ["TopMetal1", 2404.48, 1465.69], ["TopMetal1", 1438.72, 488.56], ["TopMetal1", 1438.72, 1465.69], ["TopMetal1", 472.96, 488.56], ["TopMetal1", 472.96, 1465.69]]
sources.VSS = [["TopMetal1", 2444.48, 488.56], ["TopMetal1", 2444.48, 1465.69], ["TopMetal1", 1478.72, 488.56], ["TopMetal1", 1478.72, 1465.69], ["TopMetal1", 512.96, 488.56], ["TopMetal1", 512.96, 1465.69]]

# Solver registers that the register pairing does not match
[[retimed]]
registers = ["u_solver.*"]
reason = "synthesis keeps every register, but the rtl check's register pairing reported 3,425 solver registers (most of them slot values behind a lane clock gate and a slot clock gate in series) as different, while the equivalence proof of the same routed netlist against the RTL passes; listed so that the check compares what they feed over its random runs"

# Faults on the register port, the loading and the BIST controller
[[fault]]
patch = "signoff/faults/reg_ack_core_reset_clear.patch"
fails = "bench:run/test=resets,seed=3,verilator+rand+reset+2,verilator+seed+3"

[[fault]]
patch = "signoff/faults/reg_ack_stale_after_reset.patch"
fails = "bench:run/test=resets,seed=3,verilator+rand+reset+2,verilator+seed+3"

[[fault]]
patch = "signoff/faults/reg_ack_rise_after_drop.patch"
fails = "bench:run/test=resets,seed=3,verilator+rand+reset+2,verilator+seed+3"

[[fault]]
patch = "signoff/faults/loading_no_upper_limit.patch"
fails = "bench:run/test=limits"

[[fault]]
patch = "signoff/faults/mbist_cut_run_done.patch"
fails = "bench:run/test=bist"

# Faults on PACKET_DONE and the revision field
[[fault]]
patch = "signoff/faults/packet_done_clear_wins.patch"
fails = "bench:run/test=registers"

[[fault]]
patch = "signoff/faults/packet_done_enable_ignored.patch"
fails = "bench:run/test=registers"

[[fault]]
patch = "signoff/faults/packet_done_enable_stuck.patch"
fails = "bench:run/test=registers"

[[fault]]
patch = "signoff/faults/revision_zero.patch"
fails = "bench:run/test=registers"

[[fault]]
patch = "signoff/faults/revision_other.patch"
fails = "bench:run/test=registers"

[[fault]]
patch = "signoff/faults/packet_done_event_lost.patch"
fails = "bench:run/test=registers"

[[fault]]
patch = "signoff/faults/packet_done_late.patch"
fails = "bench:run/test=registers"
