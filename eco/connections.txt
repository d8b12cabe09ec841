# Revision 1 on release 1.0's spare cells
# Each line moves one pin: connect INSTANCE PIN NET [from NET], where an input leaves its old net and an output
# without "from" was unconnected. Clusters were chosen by their flop's fast-corner clock arrival against the flops
# that it meets, and by the nearest scan chain segment whose scan input is driven by a buffer of its own.

# IRQ_STATUS bit 4 (PACKET_DONE) on cluster 75
# next = packet_done | (status & ~(write to IRQ_STATUS & wdata[4])), so an event wins over a clearing write
connect spare_75_nor2_2 A u_regs._1430_ from spare_75_low
connect spare_75_nor2_2 B net6098 from spare_75_low
connect spare_75_nor2_2 Y eco_irq_status4_clear
connect spare_75_inv_4 A eco_irq_status4_clear from spare_75_low
connect spare_75_inv_4 Y eco_irq_status4_keep
connect spare_75_a21oi_2 A1 eco_irq_status4 from spare_75_low
connect spare_75_a21oi_2 A2 eco_irq_status4_keep from spare_75_low
connect spare_75_a21oi_2 B1 net37187 from spare_75_low
connect spare_75_a21oi_2 Y eco_irq_status4_next_n
connect spare_75_nand2_2 A eco_irq_status4_next_n from spare_75_low
connect spare_75_nand2_2 B eco_irq_status4_next_n from spare_75_low
connect spare_75_nand2_2 Y eco_irq_status4_next

# Scan mux and flop of IRQ_STATUS bit 4, stitched into chain 3 after u_solver.g_q[838]'s scan buffer
connect spare_75_mux2_2 A0 eco_irq_status4_next from spare_75_low
connect spare_75_mux2_2 A1 net50458 from spare_75_low
connect spare_75_mux2_2 S test_scan_en_tree_5_3_net from spare_75_low
connect spare_75_mux2_2 X eco_irq_status4_d
connect spare_75_flop D eco_irq_status4_d from spare_75_low
connect spare_75_flop RESET_B net43192 from spare_75_high
connect spare_75_flop Q eco_irq_status4
connect spare_75_buf_4 A eco_irq_status4 from spare_75_low
connect spare_75_buf_4 X eco_irq_status4_scan
connect u_solver.g_q[838]$_DFFE_PP_ SCD eco_irq_status4_scan from net50458
chain 3 1

# IRQ_ENABLE bit 4 on cluster 73
# next = write to IRQ_ENABLE ? wdata[4] : enable
connect spare_73_nor2_2 A u_regs._1414_ from spare_73_low
connect spare_73_nor2_2 B net6098 from spare_73_low
connect spare_73_nor2_2 Y eco_irq_enable4_write
connect spare_73_a21oi_2 A1 eco_irq_enable4 from spare_73_low
connect spare_73_a21oi_2 A2 u_regs._1414_ from spare_73_low
connect spare_73_a21oi_2 B1 eco_irq_enable4_write from spare_73_low
connect spare_73_a21oi_2 Y eco_irq_enable4_next_n
connect spare_73_inv_4 A eco_irq_enable4_next_n from spare_73_low
connect spare_73_inv_4 Y eco_irq_enable4_next

# Scan mux and flop of IRQ_ENABLE bit 4, stitched into chain 0 after u_estimator.sum_q[5][18]'s scan buffer
connect spare_73_mux2_2 A0 eco_irq_enable4_next from spare_73_low
connect spare_73_mux2_2 A1 net44421 from spare_73_low
connect spare_73_mux2_2 S test_scan_en_tree_2_23_net from spare_73_low
connect spare_73_mux2_2 X eco_irq_enable4_d
connect spare_73_flop D eco_irq_enable4_d from spare_73_low
connect spare_73_flop RESET_B net32868 from spare_73_high
connect spare_73_flop Q eco_irq_enable4
connect spare_73_buf_4 A eco_irq_enable4 from spare_73_low
connect spare_73_buf_4 X eco_irq_enable4_scan
connect u_estimator.sum_q[5][18]$_DFF_P_ SCD eco_irq_enable4_scan from net44421
chain 0 1

# Interrupt flop on cluster 74: irq = old term | (status4 & enable4)
connect spare_74_a21oi_2 A1 eco_irq_status4 from spare_74_low
connect spare_74_a21oi_2 A2 eco_irq_enable4 from spare_74_low
connect spare_74_a21oi_2 B1 u_regs._0188_ from spare_74_low
connect spare_74_a21oi_2 Y eco_irq_n
connect spare_74_inv_4 A eco_irq_n from spare_74_low
connect spare_74_inv_4 Y eco_irq_d
connect u_regs.irq$_DFF_PN0_ D eco_irq_d from u_regs._0188_

# Read data bit 4 on clusters 74 and 52
# Release 1.0 reads 0 on bit 4 at both addresses, so each select can replace the old term outright.
connect spare_74_mux2_2 A0 u_reg_port._0712_ from spare_74_low
connect spare_74_mux2_2 A1 eco_irq_enable4 from spare_74_low
connect spare_74_mux2_2 S _2587_ from spare_74_low
connect spare_74_mux2_2 X eco_read4_enable
connect spare_52_mux2_2 A0 eco_read4_enable from spare_52_low
connect spare_52_mux2_2 A1 eco_irq_status4 from spare_52_low
connect spare_52_mux2_2 S _2586_ from spare_52_low
connect spare_52_mux2_2 X eco_read4
connect u_reg_port._1492_ A1 eco_read4 from u_reg_port._0712_

# REVISION: read data bit 16 is 1 at STATUS
# The STATUS select is 830 um from bit 16's read logic, so a buffer of cluster 96 drives the long wire.
connect spare_96_buf_4 A u_reg_port._0326_ from spare_96_low
connect spare_96_buf_4 X eco_status_select
connect spare_10_inv_4 A u_reg_port._0318_ from spare_10_low
connect spare_10_inv_4 Y eco_read16_old
connect spare_10_nor2_2 A eco_read16_old from spare_10_low
connect spare_10_nor2_2 B eco_status_select from spare_10_low
connect spare_10_nor2_2 Y eco_read16_n
connect u_reg_port._1452_ A2 eco_read16_n from u_reg_port._0318_
