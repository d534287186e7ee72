kind = "block"
kit = "sky130hd"
cells = 70000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 8.0
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 8.0
macro_mw.sky130_sram_1kbyte_1rw1r_8x1024_8 = 8.0

[timing]
max_delay_ns = 10.0

[[timing.clock]]
name = "clk_core"
modes = ["func", "capture"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.40]

[[timing.clock]]
name = "clk_mem"
modes = ["func", "capture"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

[[timing.clock]]
name = "scan_clk"
modes = ["shift", "capture"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.0]

[[timing.port]]
name = "pipe_*"
modes = ["func", "capture"]
input_ns = [0.0, 5.3]
output_ns = [0.0, 5.3]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

[[timing.port]]
name = "disp_*"
modes = ["func", "capture"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

[[timing.port]]
name = "host_*"
modes = ["func", "capture"]
input_ns = [0.0, 7.3]
output_ns = [0.0, 7.3]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

[[timing.port]]
name = "dfi_*"
modes = ["func", "capture"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

[[timing.port]]
name = "ring_*"
modes = ["func", "capture"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

[[timing.port]]
name = "scan_*"
modes = ["shift", "capture"]
input_ns = [0.0, 25.0]
output_ns = [0.0, 25.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

[[goal]]
figure = "bench_write_accept_pct"
min = 100.0

[[goal]]
figure = "bench_clear_bus_pct"
min = 85.0

[[goal]]
figure = "bench_write_accept_reads_pct"
min = 100.0

[[goal]]
figure = "die_area_um2"
min = 5392000
max = 5500000
