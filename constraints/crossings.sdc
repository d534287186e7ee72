# Clock-domain crossings

# Every crossing below is bounded from its launching register to its first capturing register.
# Hold is not checked across a crossing, because the receiving side never samples the word at a known edge.

# Gray pointers of the core-memory FIFOs
# The bound keeps the skew between pointer bits under one memory cycle, so a receiver never sees two steps at once.
set_max_delay 8.0 -ignore_clock_latency -from [get_pins {*.write_gray*/CLK}] -to [get_pins {*.u_write_pointer_sync.stage1*/D}]
set_false_path -hold -from [get_pins {*.write_gray*/CLK}] -to [get_pins {*.u_write_pointer_sync.stage1*/D}]
set_max_delay 8.0 -ignore_clock_latency -from [get_pins {*.read_gray*/CLK}] -to [get_pins {*.u_read_pointer_sync.stage1*/D}]
set_false_path -hold -from [get_pins {*.read_gray*/CLK}] -to [get_pins {*.u_read_pointer_sync.stage1*/D}]

# Gray count of finished clears, from the memory side into the core
set_max_delay 8.0 -ignore_clock_latency -from [get_pins {*.clears_done_gray*/CLK}] -to [get_pins {*.u_clear_done_sync.stage1*/D}]
set_false_path -hold -from [get_pins {*.clears_done_gray*/CLK}] -to [get_pins {*.u_clear_done_sync.stage1*/D}]

# FIFO words
# A word is written at least two reader cycles before the pointer that exposes it arrives.
set_max_delay 10.0 -ignore_clock_latency -from [get_pins {*.storage*/CLK}]
set_false_path -hold -from [get_pins {*.storage*/CLK}]

# Register access toggles
set_max_delay 10.0 -ignore_clock_latency -from [get_pins {*.request_toggle*/CLK}] -to [get_pins {*.u_request_sync.stage1*/D}]
set_false_path -hold -from [get_pins {*.request_toggle*/CLK}] -to [get_pins {*.u_request_sync.stage1*/D}]
set_max_delay 10.0 -ignore_clock_latency -from [get_pins {*.ack_toggle*/CLK}] -to [get_pins {*.u_ack_sync.stage1*/D}]
set_false_path -hold -from [get_pins {*.ack_toggle*/CLK}] -to [get_pins {*.u_ack_sync.stage1*/D}]

# Register access held buses
# Each bus is stable from before its toggle changes until the toggle comes back.
set access_held [get_pins {*.held_write*/CLK *.held_addr*/CLK *.held_wdata*/CLK}]
set access_copy [get_pins {*.acc_write*/D *.acc_addr*/D *.acc_wdata*/D}]
set_max_delay 10.0 -ignore_clock_latency -from $access_held -to $access_copy
set_false_path -hold -from $access_held -to $access_copy
set_max_delay 10.0 -ignore_clock_latency -from [get_pins {*.held_rdata*/CLK}] -to [get_pins {*.rdata*/D}]
set_false_path -hold -from [get_pins {*.held_rdata*/CLK}] -to [get_pins {*.rdata*/D}]

# Link controller state codes
# These synchronizers have an asynchronous reset, so their first stage sees nothing but the foreign state.
# The bound keeps the skew between the two code bits under one memory cycle, so a receiver never sees the steps out of order.
set link_codes [get_pins {*link.u_master_state_sync.stage1*/D *link.u_slave_state_sync.stage1*/D}]
set_max_delay 8.0 -ignore_clock_latency -to $link_codes
set_false_path -hold -to $link_codes

# Memory-ready flag into the core domain
# Only the flag from the memory clock is bounded; the synchronous clear of the ready copy is a core path.
set flag_capture [get_pins {*u_mem_ready_sync.stage1*/D}]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_mem] -to $flag_capture
set_false_path -hold -from [get_clocks clk_mem] -to $flag_capture
