VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mapcache ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200100 108800 ) ;
ROW ROW_0 unithd 10120 10880 N DO 390 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 10120 13600 FS DO 390 BY 1 STEP 460 0 ;
ROW ROW_2 unithd 10120 16320 N DO 390 BY 1 STEP 460 0 ;
ROW ROW_3 unithd 10120 19040 FS DO 390 BY 1 STEP 460 0 ;
ROW ROW_4 unithd 10120 21760 N DO 390 BY 1 STEP 460 0 ;
ROW ROW_5 unithd 10120 24480 FS DO 390 BY 1 STEP 460 0 ;
ROW ROW_6 unithd 10120 27200 N DO 390 BY 1 STEP 460 0 ;
ROW ROW_7 unithd 10120 29920 FS DO 390 BY 1 STEP 460 0 ;
ROW ROW_8 unithd 10120 32640 N DO 390 BY 1 STEP 460 0 ;
ROW ROW_9 unithd 10120 35360 FS DO 390 BY 1 STEP 460 0 ;
ROW ROW_10 unithd 10120 38080 N DO 390 BY 1 STEP 460 0 ;
ROW ROW_11 unithd 10120 40800 FS DO 390 BY 1 STEP 460 0 ;
ROW ROW_12 unithd 10120 43520 N DO 390 BY 1 STEP 460 0 ;
ROW ROW_13 unithd 10120 46240 FS DO 390 BY 1 STEP 460 0 ;
ROW ROW_14 unithd 10120 48960 N DO 390 BY 1 STEP 460 0 ;
ROW ROW_15 unithd 10120 51680 FS DO 390 BY 1 STEP 460 0 ;
ROW ROW_16 unithd 10120 54400 N DO 390 BY 1 STEP 460 0 ;
ROW ROW_17 unithd 10120 57120 FS DO 390 BY 1 STEP 460 0 ;
ROW ROW_18 unithd 10120 59840 N DO 390 BY 1 STEP 460 0 ;
ROW ROW_19 unithd 10120 62560 FS DO 390 BY 1 STEP 460 0 ;
ROW ROW_20 unithd 10120 65280 N DO 390 BY 1 STEP 460 0 ;
ROW ROW_21 unithd 10120 68000 FS DO 390 BY 1 STEP 460 0 ;
ROW ROW_22 unithd 10120 70720 N DO 390 BY 1 STEP 460 0 ;
ROW ROW_23 unithd 10120 73440 FS DO 390 BY 1 STEP 460 0 ;
ROW ROW_24 unithd 10120 76160 N DO 390 BY 1 STEP 460 0 ;
ROW ROW_25 unithd 10120 78880 FS DO 390 BY 1 STEP 460 0 ;
ROW ROW_26 unithd 10120 81600 N DO 390 BY 1 STEP 460 0 ;
ROW ROW_27 unithd 10120 84320 FS DO 390 BY 1 STEP 460 0 ;
ROW ROW_28 unithd 10120 87040 N DO 390 BY 1 STEP 460 0 ;
ROW ROW_29 unithd 10120 89760 FS DO 390 BY 1 STEP 460 0 ;
ROW ROW_30 unithd 10120 92480 N DO 390 BY 1 STEP 460 0 ;
ROW ROW_31 unithd 10120 95200 FS DO 390 BY 1 STEP 460 0 ;
ROW ROW_32 unithd 10120 97920 N DO 390 BY 1 STEP 460 0 ;
ROW ROW_33 unithd 10120 100640 FS DO 390 BY 1 STEP 460 0 ;
ROW ROW_34 unithd 10120 103360 N DO 390 BY 1 STEP 460 0 ;
ROW ROW_35 unithd 10120 106080 FS DO 390 BY 1 STEP 460 0 ;
COMPONENTS 42 ;
    - logic_0 sky130_fd_sc_hd__buf_8 + PLACED ( 10120 10880 ) N ;
    - logic_1 sky130_fd_sc_hd__buf_8 + PLACED ( 26680 10880 ) N ;
    - logic_2 sky130_fd_sc_hd__buf_8 + PLACED ( 43240 10880 ) N ;
    - logic_3 sky130_fd_sc_hd__buf_8 + PLACED ( 59800 10880 ) N ;
    - logic_4 sky130_fd_sc_hd__buf_8 + PLACED ( 76360 10880 ) N ;
    - logic_5 sky130_fd_sc_hd__buf_8 + PLACED ( 92920 10880 ) N ;
    - logic_6 sky130_fd_sc_hd__buf_8 + PLACED ( 109480 10880 ) N ;
    - logic_7 sky130_fd_sc_hd__buf_8 + PLACED ( 126040 10880 ) N ;
    - logic_8 sky130_fd_sc_hd__buf_8 + PLACED ( 142600 10880 ) N ;
    - logic_9 sky130_fd_sc_hd__buf_8 + PLACED ( 159160 10880 ) N ;
    - logic_10 sky130_fd_sc_hd__buf_8 + PLACED ( 10120 16320 ) N ;
    - logic_11 sky130_fd_sc_hd__buf_8 + PLACED ( 26680 16320 ) N ;
    - logic_12 sky130_fd_sc_hd__buf_8 + PLACED ( 43240 16320 ) N ;
    - logic_13 sky130_fd_sc_hd__buf_8 + PLACED ( 59800 16320 ) N ;
    - logic_14 sky130_fd_sc_hd__buf_8 + PLACED ( 76360 16320 ) N ;
    - logic_15 sky130_fd_sc_hd__buf_8 + PLACED ( 92920 16320 ) N ;
    - logic_16 sky130_fd_sc_hd__buf_8 + PLACED ( 109480 16320 ) N ;
    - logic_17 sky130_fd_sc_hd__buf_8 + PLACED ( 126040 16320 ) N ;
    - logic_18 sky130_fd_sc_hd__buf_8 + PLACED ( 142600 16320 ) N ;
    - logic_19 sky130_fd_sc_hd__buf_8 + PLACED ( 159160 16320 ) N ;
    - logic_20 sky130_fd_sc_hd__buf_8 + PLACED ( 10120 21760 ) N ;
    - logic_21 sky130_fd_sc_hd__buf_8 + PLACED ( 26680 21760 ) N ;
    - logic_22 sky130_fd_sc_hd__buf_8 + PLACED ( 43240 21760 ) N ;
    - logic_23 sky130_fd_sc_hd__buf_8 + PLACED ( 59800 21760 ) N ;
    - logic_24 sky130_fd_sc_hd__buf_8 + PLACED ( 76360 21760 ) N ;
    - logic_25 sky130_fd_sc_hd__buf_8 + PLACED ( 92920 21760 ) N ;
    - logic_26 sky130_fd_sc_hd__buf_8 + PLACED ( 109480 21760 ) N ;
    - logic_27 sky130_fd_sc_hd__buf_8 + PLACED ( 126040 21760 ) N ;
    - logic_28 sky130_fd_sc_hd__buf_8 + PLACED ( 142600 21760 ) N ;
    - logic_29 sky130_fd_sc_hd__buf_8 + PLACED ( 159160 21760 ) N ;
    - logic_30 sky130_fd_sc_hd__buf_8 + PLACED ( 10120 27200 ) N ;
    - logic_31 sky130_fd_sc_hd__buf_8 + PLACED ( 26680 27200 ) N ;
    - logic_32 sky130_fd_sc_hd__buf_8 + PLACED ( 43240 27200 ) N ;
    - logic_33 sky130_fd_sc_hd__buf_8 + PLACED ( 59800 27200 ) N ;
    - logic_34 sky130_fd_sc_hd__buf_8 + PLACED ( 76360 27200 ) N ;
    - logic_35 sky130_fd_sc_hd__buf_8 + PLACED ( 92920 27200 ) N ;
    - logic_36 sky130_fd_sc_hd__buf_8 + PLACED ( 109480 27200 ) N ;
    - logic_37 sky130_fd_sc_hd__buf_8 + PLACED ( 126040 27200 ) N ;
    - logic_38 sky130_fd_sc_hd__buf_8 + PLACED ( 142600 27200 ) N ;
    - logic_39 sky130_fd_sc_hd__buf_8 + PLACED ( 159160 27200 ) N ;
    - spare_0_0_1 sky130_fd_sc_hd__conb_1 + FIXED ( 100280 54400 ) N ;
    - spare_0_0_2 sky130_fd_sc_hd__inv_2 + FIXED ( 102120 54400 ) N ;
END COMPONENTS
END DESIGN
