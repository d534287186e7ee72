# At-speed capture mode

source constraints/clocks.sdc

# Test controls in capture
# scan_domain stays free, so both fast domains are timed as if either could pulse.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Each controller's scan gate is closed in capture, but its enable comes from a flop that case analysis cannot pass.
# Stop scan_clk at the controller's merge gate so that the fast domains get their functional pulses alone.
set_case_analysis 0 [get_pins {*.u_merge.u_cell/B}]

# The scan data pins are live only in shift, and the library gives their checks no condition on scan_en.
set scan_flops [get_lib_cells {*/sky130_fd_sc_hd__sdfxtp_* */sky130_fd_sc_hd__sdfrtp_* */sky130_fd_sc_hd__sdfstp_* */sky130_fd_sc_hd__sedfxtp_*}]
set_disable_timing -from CLK -to SCD $scan_flops

# The ring domain captures on scan_clk.
set core_port_clock clk_core
set mem_port_clock clk_mem
set ring_port_clock scan_clk
source constraints/ports.sdc

# The tester strobes scan_out only in shift, while in capture the chains of the fast domains end on their own clocks.
set_false_path -from [get_clocks {clk_core clk_mem}] -to [get_ports {scan_out[*]}]

source constraints/crossings.sdc
