VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kairouan_fbc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5714580 954720 ) ;
ROW ROW_0 unithd 10120 10880 FS DO 12379 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 10120 13600 N DO 12379 BY 1 STEP 460 0 ;
COMPONENTS 16 ;
    - u_pipe_in.wr_valid$_DFF_PP0_ sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 150000 10880 ) FS ;
    - spare_south_00_dfrtp_2_0 sky130_fd_sc_hd__dfrtp_2 + FIXED ( 152300 13600 ) N ;
    - spare_south_00_dfrtp_2_1 sky130_fd_sc_hd__dfrtp_2 + FIXED ( 163340 13600 ) N ;
    - spare_south_00_mux2_2_0 sky130_fd_sc_hd__mux2_2 + FIXED ( 174380 13600 ) N ;
    - spare_south_00_a21oi_2_0 sky130_fd_sc_hd__a21oi_2 + FIXED ( 179900 13600 ) N ;
    - spare_south_00_o21ai_2_0 sky130_fd_sc_hd__o21ai_2 + PLACED ( 184040 13600 ) N ;
    - spare_south_00_buf_4_0 sky130_fd_sc_hd__buf_4 + FIXED ( 188180 13600 ) N ;
    - spare_south_00_nand2_2_0 sky130_fd_sc_hd__nand2_2 + FIXED ( 191860 13600 ) N ;
    - spare_south_00_nand2_2_1 sky130_fd_sc_hd__nand2_2 + FIXED ( 195080 13600 ) N ;
    - spare_south_00_nor2_2_0 sky130_fd_sc_hd__nor2_2 + FIXED ( 198300 13600 ) N ;
    - spare_south_00_nor2_2_1 sky130_fd_sc_hd__nor2_2 + FIXED ( 201520 13600 ) N ;
    - spare_south_00_inv_2_0 sky130_fd_sc_hd__inv_2 + FIXED ( 204740 13600 ) N ;
    - spare_south_00_conb_1_0 sky130_fd_sc_hd__conb_1 + FIXED ( 207040 13600 ) N ;
    - spare_south_01_inv_2_0 sky130_fd_sc_hd__inv_2 + FIXED ( 452300 13600 ) N ;
    - spare_south_01_inv_2_1 sky130_fd_sc_hd__inv_2 + FIXED ( 454600 13600 ) N ;
    - spare_south_01_conb_1_0 sky130_fd_sc_hd__conb_1 + FIXED ( 456900 13600 ) N ;
END COMPONENTS
PINS 2 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -300 -300 ) ( 300 300 )
        + PLACED ( 300 400000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -300 -300 ) ( 300 300 )
        + PLACED ( 300 410000 ) N ;
END PINS
NETS 5 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_pipe_in.wr_valid$_DFF_PP0_ SCD ) ( spare_south_00_dfrtp_2_1 D ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_pipe_in.wr_valid$_DFF_PP0_ Q ) ;
    - spare_south_00_tie_net ( spare_south_00_conb_1_0 LO ) ( spare_south_00_dfrtp_2_0 CLK )
      ( spare_south_00_dfrtp_2_0 D ) ( spare_south_00_dfrtp_2_0 RESET_B ) ( spare_south_00_dfrtp_2_1 CLK )
      ( spare_south_00_dfrtp_2_1 RESET_B ) ( spare_south_00_mux2_2_0 A0 ) ( spare_south_00_mux2_2_0 A1 )
      ( spare_south_00_mux2_2_0 S ) ( spare_south_00_a21oi_2_0 A1 ) ( spare_south_00_a21oi_2_0 A2 )
      ( spare_south_00_a21oi_2_0 B1 ) ( spare_south_00_o21ai_2_0 A1 ) ( spare_south_00_o21ai_2_0 A2 )
      ( spare_south_00_o21ai_2_0 B1 ) ( spare_south_00_buf_4_0 A ) ( spare_south_00_nand2_2_0 A )
      ( spare_south_00_nand2_2_0 B ) ( spare_south_00_nand2_2_1 A ) ( spare_south_00_nand2_2_1 B )
      ( spare_south_00_nor2_2_0 A ) ( spare_south_00_nor2_2_0 B ) ( spare_south_00_nor2_2_1 A )
      ( spare_south_00_nor2_2_1 B ) ( spare_south_00_inv_2_0 A ) ;
    - spare_south_01_tie_net ( spare_south_01_conb_1_0 LO ) ( spare_south_01_inv_2_0 A ) ;
    - stray_net ( spare_south_01_inv_2_1 A ) ;
END NETS
END DESIGN
