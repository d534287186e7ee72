../../../rtl/fbc_pkg.sv
../../../rtl/models/sky130_sram_1kbyte_1rw1r_32x256_8.v
../../../rtl/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
../../../rtl/fbc_sram_32x256.sv
../../../rtl/fbc_sram_32x512.sv
../../../rtl/fbc_rbuf_drain.sv
../../../rtl/fbc_rbuf_pipe.sv
../../../rtl/fbc_rbuf_disp.sv
../../../rtl/fbc_rbuf_host.sv
../../../rtl/fbc_read_bufs.sv
../../../rtl/fbc_display.sv
../../../rtl/fbc_host.sv
../../../rtl/fbc_core_regs.sv
rdside_tb.sv
