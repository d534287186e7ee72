# Nets that the ECO reads, by the function of the registers that feed them: name; cone; registers; function
restart; register:u_display.column[0]; frame=u_display.frame_request running=u_display.running before=u_display.running_before; frame or (running and not before)
status_select; register:u_core_regs.acc_rdata[0]; a0=u_core_access.acc_addr[0] a1=u_core_access.acc_addr[1] a2=u_core_access.acc_addr[2] a3=u_core_access.acc_addr[3] a4=u_core_access.acc_addr[4] a5=u_core_access.acc_addr[5] a6=u_core_access.acc_addr[6] a7=u_core_access.acc_addr[7]; a7 and not a6 and not a5 and not a4 and not a3 and a2 and not a1 and not a0
