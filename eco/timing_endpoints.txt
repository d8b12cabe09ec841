# Endpoints of the paths that the change makes or alters
spare_75_flop/D
spare_73_flop/D
u_regs.irq$_DFF_PN0_/D
u_reg_port.read_hold\[4\]$_DFFE_PP_/D
u_reg_port.read_hold\[16\]$_DFFE_PP_/D
u_solver.g_q\[838\]$_DFFE_PP_/SCD
u_estimator.sum_q\[5\]\[18\]$_DFF_P_/SCD
