# Scan shift mode

source constraints/clocks.sdc

# Test controls in shift
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# Each controller's functional gate is closed in shift, but its enable comes from a flop that case analysis cannot pass.
# Stop the functional clock at the controller's merge gate so that every domain is clocked by scan_clk alone.
set_case_analysis 0 [get_pins {*.u_merge.u_cell/A}]

# Every register runs on scan_clk in shift, so the functional ports are timed against it.
set core_port_clock scan_clk
set mem_port_clock scan_clk
set ring_port_clock scan_clk
source constraints/ports.sdc

# Every domain shifts on scan_clk, so the crossings between domains are timed as ordinary paths,
# hold on the chains included, and take none of the functional modes' crossing bounds.
