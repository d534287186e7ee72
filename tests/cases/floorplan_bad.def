VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kairouan_fbc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5717800 1054720 ) ;
ROW ROW_0 unithd 10000 10880 FS DO 12386 BY 1 STEP 460 0 ;
ROW ROW_342 unithd 10120 941120 N DO 12386 BY 1 STEP 460 0 ;
COMPONENTS 9 ;
    - u_read_bufs.u_disp.u_low.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 539780 267360 ) N + HALO 10000 10000 10000 10000 ;
    - u_read_bufs.u_pipe.u_low.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 1289780 279500 ) N + HALO 10000 10000 10000 10000 ;
    - u_read_bufs.u_pipe.u_high.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 1829560 279500 ) N + HALO 10000 10000 10000 10000 ;
    - u_wcb.u_data_low.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 2369340 279500 ) N + HALO 10000 10000 10000 10000 ;
    - u_wcb.u_mask.u_macro sky130_sram_1kbyte_1rw1r_8x1024_8 + FIXED ( 2909120 251240 ) FS + HALO 10000 10000 10000 10000 ;
    - u_wcb.u_data_high.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 3394420 279500 ) FS + HALO 2000 2000 2000 2000 ;
    - u_read_bufs.u_host.u_words.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 3904200 279500 ) N + HALO 10000 10000 10000 10000 ;
    - u_read_bufs.u_disp.u_high.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 4414000 267360 ) N + HALO 10000 10000 10000 10000 ;
    - u_wcb.line_tag\[0\]\[0\]$_DFFE_PP_ sky130_fd_sc_hd__sedfxtp_1 + PLACED ( 1022000 500000 ) N ;
END COMPONENTS
PINS 3 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 2858900 1000 ) N ;
    - pipe_wr_valid + NET pipe_wr_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 2858900 1000 ) N ;
    - disp_valid + NET disp_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met5 ( -1600 -1600 ) ( 1600 1600 )
        + PLACED ( 5716200 400000 ) N ;
END PINS
NETS 0 ;
END NETS
END DESIGN
