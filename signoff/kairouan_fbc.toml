include = "signoff/kairouan_fbc.limits.toml"
design = "design.json"

[vars]
build = "build"

[files]
synth = "$build/synth/kairouan_fbc.v"
def = "$build/final/6_final.def"
gds = "$build/final/kairouan_fbc.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["rtl/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "$build/views/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"
model = ["rtl/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["rtl/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

# Clear color held while other registers are written
# The locked bench writes CLEAR_COLOR_HI just before each clear, so this bench writes it first and the
# rectangle after it, and compares the cleared SDRAM with the reference image.
[[extra_bench]]
top = "fbc_clear_color_tb"
files = [
  "rtl/models/sky130_sram_1kbyte_1rw1r_32x256_8.v",
  "rtl/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v",
  "rtl/models/sky130_sram_2kbyte_1rw1r_32x512_8.v",
  "tb/fbc_tb_pkg.sv",
  "tb/fbc_tb_sdram.sv",
  "tb/fbc_tb_phy.sv",
  "tb/fbc_tb_ring.sv",
  "tests/bench/fbc_clear_color_tb.sv",
]
plusargs = ["+seed=13"]
timescale = "1ns/1ps"

# Display underrun flag
# The bench starves the display behind long clears and through resets, counts the underrun cycles at the
# ports by the flag's rule, and judges every STATUS read against that count.
[[extra_bench]]
top = "fbc_underrun_tb"
files = [
  "rtl/models/sky130_sram_1kbyte_1rw1r_32x256_8.v",
  "rtl/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v",
  "rtl/models/sky130_sram_2kbyte_1rw1r_32x512_8.v",
  "tb/fbc_tb_pkg.sv",
  "tb/fbc_tb_sdram.sv",
  "tb/fbc_tb_phy.sv",
  "tb/fbc_tb_ring.sv",
  "tests/bench/fbc_underrun_tb.sv",
]
plusargs = ["+seed=21"]
timescale = "1ns/1ps"

# Flush visibility
# A probe read issued after CONTROL.flush must return only once every write taken before the flush is in
# memory, also a miss waiting for a victim's line, and STATUS.flush_busy must not fall before that.
[[extra_bench]]
top = "fbc_flush_tb"
files = [
  "rtl/models/sky130_sram_1kbyte_1rw1r_32x256_8.v",
  "rtl/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v",
  "rtl/models/sky130_sram_2kbyte_1rw1r_32x512_8.v",
  "tb/fbc_tb_pkg.sv",
  "tb/fbc_tb_sdram.sv",
  "tb/fbc_tb_phy.sv",
  "tb/fbc_tb_ring.sv",
  "tests/bench/fbc_flush_tb.sv",
]
plusargs = ["+seed=5"]
timescale = "1ns/1ps"

# Clear status while the clear waits
# STATUS.clear must stay 1 while a received clear start waits in the pipeline queue, so that a driver
# rewriting the CLEAR_* registers after it reads 0 never changes the clear in flight.
[[extra_bench]]
top = "fbc_clear_status_tb"
files = [
  "rtl/models/sky130_sram_1kbyte_1rw1r_32x256_8.v",
  "rtl/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v",
  "rtl/models/sky130_sram_2kbyte_1rw1r_32x512_8.v",
  "tb/fbc_tb_pkg.sv",
  "tb/fbc_tb_sdram.sv",
  "tb/fbc_tb_phy.sv",
  "tb/fbc_tb_ring.sv",
  "tests/bench/fbc_clear_status_tb.sv",
]
plusargs = ["+seed=7"]
timescale = "1ns/1ps"

# Register ring with REFRESH_INTERVAL below its bound
# Ten pipeline writes with mask commits and clear starts at an interval of 0, then the interval written back, the
# requests followed to memory and the refresh commands judged against the bound.
[[extra_bench]]
top = "fbc_refresh_ring_tb"
files = [
  "rtl/models/sky130_sram_1kbyte_1rw1r_32x256_8.v",
  "rtl/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v",
  "rtl/models/sky130_sram_2kbyte_1rw1r_32x512_8.v",
  "tb/fbc_tb_pkg.sv",
  "tb/fbc_tb_sdram.sv",
  "tb/fbc_tb_phy.sv",
  "tb/fbc_tb_ring.sv",
  "tb/fbc_tb_pipe.sv",
  "tests/bench/fbc_refresh_ring_tb.sv",
]
plusargs = ["+seed=3"]
timescale = "1ns/1ps"

# Slice turns beside a display that keeps the return path busy
# Small display frames read with ready high in every cycle, at nominal clocks and at 37 ns and 13 ns, while
# pipeline reads and writes, a flush and a host read must finish within a bound derived from the slice counts.
[[extra_bench]]
top = "fbc_slice_turn_tb"
files = [
  "rtl/models/sky130_sram_1kbyte_1rw1r_32x256_8.v",
  "rtl/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v",
  "rtl/models/sky130_sram_2kbyte_1rw1r_32x512_8.v",
  "tb/fbc_tb_pkg.sv",
  "tb/fbc_tb_sdram.sv",
  "tb/fbc_tb_phy.sv",
  "tb/fbc_tb_ring.sv",
  "tb/fbc_tb_pipe.sv",
  "tb/fbc_tb_host.sv",
  "tb/fbc_tb_display.sv",
  "tests/bench/fbc_slice_turn_tb.sv",
]
plusargs = ["+seed=5"]
timescale = "1ns/1ps"

# Sustained pipeline write rate
# One write offered in every core cycle, far past the combining buffer, with the data judged in the SDRAM
# model after the stream has drained. The bench fails when a stream of 64-bit writes is taken in fewer than
# 81.98% of the offered cycles, or a stream of halves in fewer than all of them.
[[extra_bench]]
top = "fbc_write_rate_tb"
files = [
  "rtl/models/sky130_sram_1kbyte_1rw1r_32x256_8.v",
  "rtl/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v",
  "rtl/models/sky130_sram_2kbyte_1rw1r_32x512_8.v",
  "tb/fbc_tb_pkg.sv",
  "tb/fbc_tb_sdram.sv",
  "tb/fbc_tb_phy.sv",
  "tb/fbc_tb_ring.sv",
  "tests/bench/fbc_write_rate_tb.sv",
]
plusargs = ["+seed=1"]
timescale = "1ns/1ps"

# Slice share beside a saturating display
# Pipeline and host write streams with the display off and then taking a word every core cycle, where each
# source must keep most of its slice's share of the rate it reached alone, and the data must land in memory.
# With a one-cycle pipeline slice that often leaves both line buffers staged, the bus must never idle for half
# a host slice while both streams wait. A host or pipeline slice of 1, 4 or 8 cycles must still write a line in
# every round, pipeline reads among the writes must keep the pipeline's turn within a round and the display's
# wait within its bound, and a host that stops in mid-line must not leave the bus idle past a host slice.
[[extra_bench]]
top = "fbc_slice_share_tb"
files = [
  "rtl/models/sky130_sram_1kbyte_1rw1r_32x256_8.v",
  "rtl/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v",
  "rtl/models/sky130_sram_2kbyte_1rw1r_32x512_8.v",
  "tb/fbc_tb_pkg.sv",
  "tb/fbc_tb_sdram.sv",
  "tb/fbc_tb_phy.sv",
  "tb/fbc_tb_ring.sv",
  "tb/fbc_tb_host.sv",
  "tb/fbc_tb_display.sv",
  "tests/bench/fbc_slice_share_tb.sv",
]
plusargs = ["+seed=9"]
timescale = "1ns/1ps"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[timing.macro_pin]]
name = ["*.u_macro/addr0[*]", "*.u_macro/addr1[*]", "*.u_macro/wmask0[*]"]
reason = "the SRAM view limits these pins to 0.04 ns, which no cell drives; the constraints hold them to 1.0 ns"

[[timing.clock]]
name = "scan_clk"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.0]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.40]

[[timing.clock]]
name = "clk_mem"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 25.0]
output_ns = [0.0, 25.0]

[[timing.port]]
name = "pipe_*"
modes = ["shift"]
input_ns = [0.0, 5.3]
output_ns = [0.0, 5.3]

[[timing.port]]
name = "disp_*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = "host_*"
modes = ["shift"]
input_ns = [0.0, 7.3]
output_ns = [0.0, 7.3]

[[timing.port]]
name = "dfi_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_mem_n", "rst_ring_n"]
reason = "raw domain resets enter only the domain reset synchronizers and the link resets, which assert at once and release through two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_pipe_queue.write_gray", "u_pipe_queue.read_gray"]
gated_by = ["u_core_mem_link.master_state", "u_core_mem_link.u_slave_state_sync.stage2", "u_core_reset.stage2", "u_core_mem_link.slave_state", "u_mem_reset.stage2"]
reason = "Gray pointers of the pipeline queue, whose copies are cleared synchronously while their side of the core to memory link is out of RUN"

[[crossing]]
scheme = "synchroniser"
from = ["u_write_data.write_gray", "u_write_data.read_gray"]
gated_by = ["u_core_mem_link.master_state", "u_core_mem_link.u_slave_state_sync.stage2", "u_core_reset.stage2", "u_core_mem_link.slave_state", "u_mem_reset.stage2"]
reason = "Gray pointers of the write data queue, whose copies are cleared synchronously while their side of the core to memory link is out of RUN"

[[crossing]]
scheme = "synchroniser"
from = ["u_host_queue.write_gray", "u_host_queue.read_gray"]
gated_by = ["u_core_mem_link.master_state", "u_core_mem_link.u_slave_state_sync.stage2", "u_core_reset.stage2", "u_core_mem_link.slave_state", "u_mem_reset.stage2"]
reason = "Gray pointers of the host queue, whose copies are cleared synchronously while their side of the core to memory link is out of RUN"

[[crossing]]
scheme = "synchroniser"
from = ["u_display_queue.write_gray", "u_display_queue.read_gray"]
gated_by = ["u_core_mem_link.master_state", "u_core_mem_link.u_slave_state_sync.stage2", "u_core_reset.stage2", "u_core_mem_link.slave_state", "u_mem_reset.stage2"]
reason = "Gray pointers of the display queue, whose copies are cleared synchronously while their side of the core to memory link is out of RUN"

[[crossing]]
scheme = "synchroniser"
from = ["u_read_return.write_gray", "u_read_return.read_gray"]
gated_by = ["u_core_mem_link.master_state", "u_core_mem_link.u_slave_state_sync.stage2", "u_core_reset.stage2", "u_core_mem_link.slave_state", "u_mem_reset.stage2"]
reason = "Gray pointers of the read return queue, whose copies are cleared synchronously while their side of the core to memory link is out of RUN"

[[crossing]]
scheme = "qualified"
from = ["u_pipe_queue.storage"]
reason = "pipeline queue words are read in the memory domain only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_write_data.storage"]
reason = "write data words are read in the memory domain only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_host_queue.storage"]
reason = "host queue words are read in the memory domain only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_display_queue.storage"]
reason = "display queue words are read in the memory domain only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_read_return.storage"]
reason = "read return words are read in the core domain only below the synchronized write pointer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_access.request_toggle", "u_core_access.ack_toggle"]
gated_by = ["u_ring_core_link.master_state", "u_ring_core_link.u_slave_state_sync.stage2", "u_ring_reset.stage2", "u_ring_core_link.slave_state", "u_core_reset.stage2"]
reason = "request and acknowledge toggles of the core register access, whose copies are cleared synchronously while their side of the ring to core link is out of RUN"

[[crossing]]
scheme = "qualified"
from = ["u_core_access.held_write", "u_core_access.held_addr", "u_core_access.held_wdata", "u_core_access.held_rdata"]
reason = "held access bus and read data are copied only when the synchronized request or acknowledge toggle changes"

[[crossing]]
scheme = "synchroniser"
from = ["u_mem_access.request_toggle", "u_mem_access.ack_toggle"]
gated_by = ["u_ring_mem_link.master_state", "u_ring_mem_link.u_slave_state_sync.stage2", "u_ring_reset.stage2", "u_ring_mem_link.slave_state", "u_mem_reset.stage2"]
reason = "request and acknowledge toggles of the memory register access, whose copies are cleared synchronously while their side of the ring to memory link is out of RUN"

[[crossing]]
scheme = "qualified"
from = ["u_mem_access.held_write", "u_mem_access.held_addr", "u_mem_access.held_wdata", "u_mem_access.held_rdata"]
reason = "held access bus and read data are copied only when the synchronized request or acknowledge toggle changes"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_mem_link.master_state", "u_core_mem_link.slave_state"]
reason = "state codes of the core to memory link, Gray coded so that each step changes one bit"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_core_link.master_state", "u_ring_core_link.slave_state"]
reason = "state codes of the ring to core link, Gray coded so that each step changes one bit"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_mem_link.master_state", "u_ring_mem_link.slave_state"]
reason = "state codes of the ring to memory link, Gray coded so that each step changes one bit"

[[crossing]]
scheme = "synchroniser"
from = ["u_mem_side.u_sequencer.initialized"]
to = ["u_mem_ready_sync.stage1"]
gated_by = ["u_core_mem_link.master_state", "u_core_mem_link.u_slave_state_sync.stage2", "u_core_reset.stage2"]
reason = "memory-ready flag, whose core copy is held clear while the core side of the link is out of RUN"

[[crossing]]
scheme = "synchroniser"
from = ["u_mem_side.clears_done_gray"]
to = ["u_clear_count.u_clear_done_sync.stage1"]
gated_by = ["u_core_mem_link.master_state", "u_core_mem_link.u_slave_state_sync.stage2", "u_core_reset.stage2", "u_core_mem_link.slave_state", "u_mem_reset.stage2"]
reason = "Gray count of finished clears, whose core copy is cleared synchronously while the core side of the core to memory link is out of RUN"

[[crossing]]
scheme = "synchroniser"
from = ["scan_domain"]
to = ["u_core_clock.u_select_sync.stage1", "u_mem_clock.u_select_sync.stage1"]
reason = "tester input that picks the domain to capture, changed only during shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_clock.func_stopped", "u_mem_clock.func_stopped"]
to = ["u_core_clock.u_func_stopped_sync.stage1", "u_mem_clock.u_func_stopped_sync.stage1"]
reason = "stopped flag of the functional gate, brought to the scan side before its gate may open"

[[crossing]]
scheme = "static"
from = ["scan_mode", "scan_en"]
reason = "test controls that the tester changes only while scan_clk is held low. They reach the controllers' synchronizers, the scan-side gate enable and the test enable of every register clock gate, and the controllers' own flops are outside the scan chains"

[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
modes = ["capture"]
reason = "chain ends seen at scan_out after a capture pulse and read by the tester only during the following shift"

# Hand-off views
# make views-release commits the release's under views/, and make views builds them again from the routed
# database.
[[rebuilt]]
committed = "views/kairouan_fbc.lef"
built = "$build/views_out/kairouan_fbc.lef"

[[rebuilt]]
committed = "views/kairouan_fbc_*.lib"
built = "$build/views_out/kairouan_fbc_*.lib"

[[rebuilt]]
committed = "views/kairouan_fbc_*.sdc"
built = "$build/views_out/kairouan_fbc_*.sdc"

# Block share of the static drop
# The chip's met5 grid meets the block's straps only at its west and east edges, so each strap is fed at its two
# ends, and half of the 3% that the two levels share is left to the chip's grid up to those edges.
[[goal]]
figure = "ir_drop_pct"
max = 1.5

# Workload power
# Release 2.0's goal, release 1.1's 179.6 mW less 13.7%, with the same 8 mW for each SRAM, workload, mode
# and corner.
[[goal]]
figure = "power_mw"
max = 155.0

[power]
sources.VPWR = [
  ["met5", 1.0, 20.88], ["met5", 5713.58, 20.88],
  ["met5", 1.0, 80.88], ["met5", 5713.58, 80.88],
  ["met5", 1.0, 140.88], ["met5", 5713.58, 140.88],
  ["met5", 1.0, 200.88], ["met5", 5713.58, 200.88],
  ["met5", 1.0, 260.88], ["met5", 5713.58, 260.88],
  ["met5", 1.0, 320.88], ["met5", 5713.58, 320.88],
  ["met5", 1.0, 380.88], ["met5", 5713.58, 380.88],
  ["met5", 1.0, 440.88], ["met5", 5713.58, 440.88],
  ["met5", 1.0, 500.88], ["met5", 5713.58, 500.88],
  ["met5", 1.0, 560.88], ["met5", 5713.58, 560.88],
  ["met5", 1.0, 620.88], ["met5", 5713.58, 620.88],
  ["met5", 1.0, 680.88], ["met5", 5713.58, 680.88],
  ["met5", 1.0, 740.88], ["met5", 5713.58, 740.88],
  ["met5", 1.0, 800.88], ["met5", 5713.58, 800.88],
  ["met5", 1.0, 860.88], ["met5", 5713.58, 860.88],
  ["met5", 1.0, 920.88], ["met5", 5713.58, 920.88],
]
sources.VGND = [
  ["met5", 1.0, 50.88], ["met5", 5713.58, 50.88],
  ["met5", 1.0, 110.88], ["met5", 5713.58, 110.88],
  ["met5", 1.0, 170.88], ["met5", 5713.58, 170.88],
  ["met5", 1.0, 230.88], ["met5", 5713.58, 230.88],
  ["met5", 1.0, 290.88], ["met5", 5713.58, 290.88],
  ["met5", 1.0, 350.88], ["met5", 5713.58, 350.88],
  ["met5", 1.0, 410.88], ["met5", 5713.58, 410.88],
  ["met5", 1.0, 470.88], ["met5", 5713.58, 470.88],
  ["met5", 1.0, 530.88], ["met5", 5713.58, 530.88],
  ["met5", 1.0, 590.88], ["met5", 5713.58, 590.88],
  ["met5", 1.0, 650.88], ["met5", 5713.58, 650.88],
  ["met5", 1.0, 710.88], ["met5", 5713.58, 710.88],
  ["met5", 1.0, 770.88], ["met5", 5713.58, 770.88],
  ["met5", 1.0, 830.88], ["met5", 5713.58, 830.88],
  ["met5", 1.0, 890.88], ["met5", 5713.58, 890.88],
]
