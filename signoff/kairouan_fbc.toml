include = "signoff/kairouan_fbc.limits.toml"
design = "design.json"

[vars]
build = "build"

[files]
synth = "$build/synth/kairouan_fbc.v"
def = "$build/place/3_3_detail.def"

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
model = ["rtl/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
model = ["rtl/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["rtl/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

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
