VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ring_finder ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2450000 1900000 ) ;
ROW ROW_0 unithd 10120 10880 N DO 5282 BY 1 STEP 460 0 ;
ROW ROW_689 unithd 10120 1884960 FS DO 4225 BY 1 STEP 460 0 ;
COMPONENTS 10 ;
    - u_bank0.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 70120 51800 ) N ;
    - u_bank1.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 70120 507200 ) N ;
    - u_bank2.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 70120 990200 ) N ;
    - u_bank3.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 70120 1445600 ) FS ;
    - u_ring_bank0.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1696740 53460 ) N ;
    - u_ring_bank1.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1696740 529560 ) FS ;
    - u_scorer0 ring_scorer + FIXED ( 669760 968320 ) FS ;
    - u_scorer1 ring_scorer + FIXED ( 1102160 968320 ) S ;
    - u_scorer2 ring_scorer + FIXED ( 669760 152320 ) N ;
    - u_scorer3 ring_scorer + FIXED ( 1102160 152320 ) FN ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 984630 242 ) N ;
    - hit0_valid + NET hit0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 828580 ) N ;
    - ring_valid + NET ring_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 2449600 523940 ) N ;
END PINS
BLOCKAGES 12 ;
    - LAYER met1 RECT ( 1953620 1401736 ) ( 2450000 1900000 ) ;
    - LAYER met2 RECT ( 1953620 1401736 ) ( 2450000 1900000 ) ;
    - LAYER met3 RECT ( 1953620 1401736 ) ( 2450000 1900000 ) ;
    - PLACEMENT + SOFT RECT ( 70120 449300 ) ( 100120 507200 ) ;
    - PLACEMENT + SOFT RECT ( 70120 904700 ) ( 100120 990200 ) ;
    - PLACEMENT + SOFT RECT ( 70120 1387700 ) ( 100120 1445600 ) ;
    - PLACEMENT + SOFT RECT ( 519900 449300 ) ( 549900 507200 ) ;
    - PLACEMENT + SOFT RECT ( 519900 904700 ) ( 549900 990200 ) ;
    - PLACEMENT + SOFT RECT ( 519900 1387700 ) ( 549900 1445600 ) ;
    - PLACEMENT + SOFT RECT ( 1696740 470000 ) ( 1726740 529560 ) ;
    - PLACEMENT RECT ( 1953620 1401736 ) ( 2439840 1887680 ) ;
    - PLACEMENT + SOFT RECT ( 2349840 470000 ) ( 2379840 529560 ) ;
END BLOCKAGES
NETS 3 ;
- clk ( PIN clk ) ;
- hit0_valid ( PIN hit0_valid ) ;
- ring_valid ( PIN ring_valid ) ;
END NETS
END DESIGN
