u_core_regs.acc_rdata[5]
u_core_regs.display_underrun
u_core_regs.underrun_armed
