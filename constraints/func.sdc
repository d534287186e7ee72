# Functional mode

source constraints/clocks.sdc

# Ring clock
create_clock -name clk_ring -period 40.0 [get_ports clk_ring]
set_clock_uncertainty -setup 1.0 [get_clocks clk_ring]
set_clock_uncertainty -hold 0.05 [get_clocks clk_ring]

# Test controls held off
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Each controller's scan gate is closed in this mode, but its enable comes from a flop that case analysis cannot pass.
# Stop scan_clk at the controller's merge gate so that the domain is clocked by its functional clock alone.
set_case_analysis 0 [get_pins {*.u_merge.u_cell/B}]

# The scan data pins are live only in shift, and the library gives their checks no condition on scan_en.
set scan_flops [get_lib_cells {*/sky130_fd_sc_hd__sdfxtp_* */sky130_fd_sc_hd__sdfrtp_* */sky130_fd_sc_hd__sdfstp_* */sky130_fd_sc_hd__sedfxtp_*}]
set_disable_timing -from CLK -to SCD $scan_flops

set core_port_clock clk_core
set mem_port_clock clk_mem
set ring_port_clock clk_ring
source constraints/ports.sdc

source constraints/crossings.sdc
