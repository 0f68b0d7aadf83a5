VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mapcache ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2916820 1830510 ) ;
ROW ROW_0 unithd 10120 10880 N DO 6297 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 10120 1600800 FS DO 6297 BY 1 STEP 460 0 ;
COMPONENTS 7 ;
    - u_tag0.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 34960 293300 ) N ;
    - u_tag1.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 548780 293300 ) N ;
    - u_age.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 1218540 293300 ) N ;
    - u_tag2.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 1888300 293300 ) N ;
    - u_tag3.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 2402120 293300 ) N ;
    - u_lookup.r_lpn\[0\]$_DFF_P_ sky130_fd_sc_hd__dfxtp_1 + PLACED ( 1450000 1600800 ) FS ;
    - u_lookup.c_lpn\[0\]$_DFF_P_ sky130_fd_sc_hd__dfxtp_1 + PLACED ( 1450000 10880 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -242 ) ( 70 243 ) + PLACED ( 1458410 242 ) N ;
    - ftl0_req_data[0] + NET ftl0_req_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -242 ) ( 70 243 ) + PLACED ( 600000 1830268 ) N ;
END PINS
NETS 3 ;
    - clk ( PIN clk ) ( u_lookup.r_lpn\[0\]$_DFF_P_ CLK ) ( u_lookup.c_lpn\[0\]$_DFF_P_ CLK ) ;
    - ftl0_req_data[0] ( PIN ftl0_req_data[0] ) ( u_lookup.r_lpn\[0\]$_DFF_P_ D ) ;
    - u_lookup.r_lpn[0] ( u_lookup.r_lpn\[0\]$_DFF_P_ Q ) ( u_lookup.c_lpn\[0\]$_DFF_P_ D ) ;
END NETS
END DESIGN
