# Clocks shared by every mode

# Core clock
create_clock -name clk_core -period 13.333 [get_ports clk_core]
set_clock_uncertainty -setup 0.40 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# Memory clock
create_clock -name clk_mem -period 10.0 [get_ports clk_mem]
set_clock_uncertainty -setup 0.30 [get_clocks clk_mem]
set_clock_uncertainty -hold 0.05 [get_clocks clk_mem]

# Scan clock
create_clock -name scan_clk -period 50.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.0 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# Controller handover
# Each controller passes its functional side's state to its scan_clk side through a synchronizer.
set_max_delay 10.0 -ignore_clock_latency -from [get_pins {*.func_stopped*/CLK}] -to [get_pins {*.u_func_stopped_sync.stage1*/D}]
set_false_path -hold -from [get_pins {*.func_stopped*/CLK}] -to [get_pins {*.u_func_stopped_sync.stage1*/D}]
