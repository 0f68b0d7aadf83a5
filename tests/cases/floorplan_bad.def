VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mapcache ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2800000 1855200 ) ;
ROW ROW_0 unithd 10120 10880 N DO 6000 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 10120 13600 FS DO 6000 BY 1 STEP 460 0 ;
ROW ROW_2 unithd 10120 1250000 N DO 6000 BY 1 STEP 460 0 ;
COMPONENTS 9 ;
    - u_ent0.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 10120 1205760 ) N ;
    - u_ent1.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 713220 1205760 ) FS ;
    - u_ent2.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1416320 1205760 ) N ;
    - u_ent3.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 2100000 1205760 ) N ;
    - u_tag0.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 78660 293300 ) N ;
    - u_age.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 658720 293300 ) N ;
    - u_tag1.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 1238320 293300 ) N ;
    - u_tag2.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 1817920 293300 ) N ;
    - u_tag3.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 2297980 300000 ) N ;
END COMPONENTS
PINS 5 ;
    - pt_in_data[0] + NET pt_in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -242 ) ( 70 243 ) + PLACED ( 500000 1854958 ) N ;
    - ftl0_req_valid + NET ftl0_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -242 ) ( 70 243 ) + PLACED ( 600000 242 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -242 ) ( 70 243 ) + PLACED ( 700000 242 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -242 ) ( 70 243 ) + PLACED ( 710000 242 ) N ;
    - debug_out + NET debug_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER li1 ( -70 -242 ) ( 70 243 ) + PLACED ( 720000 242 ) N ;
END PINS
NETS 5 ;
    - pt_in_data[0] ( PIN pt_in_data[0] ) ;
    - ftl0_req_valid ( PIN ftl0_req_valid ) ;
    - scan_in[0] ( PIN scan_in[0] ) ;
    - scan_out[0] ( PIN scan_out[0] ) ;
    - debug_out ( PIN debug_out ) ;
END NETS
END DESIGN
