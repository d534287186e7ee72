u_mem_side.u_regs.refresh_interval[1]
u_mem_side.u_regs.refresh_interval[4]
u_mem_side.u_regs.refresh_interval[5]
u_mem_side.u_regs.refresh_interval[8]
u_mem_side.u_regs.refresh_interval[9]
u_mem_side.u_regs.refresh_interval[10]
u_mem_side.u_arbiter.interval_left[1]
u_mem_side.u_arbiter.interval_left[2]
u_mem_side.u_arbiter.interval_left[4]
u_mem_side.u_arbiter.interval_left[5]
u_mem_side.u_arbiter.interval_left[8]
u_mem_side.u_arbiter.interval_left[9]
u_mem_side.u_arbiter.interval_left[10]
