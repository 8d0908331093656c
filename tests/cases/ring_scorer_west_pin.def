VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ring_scorer ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 46000 27200 ) ;
ROW ROW_0 unithd 4600 5440 FS DO 80 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 4600 8160 N DO 80 BY 1 STEP 460 0 ;
COMPONENTS 2 ;
- row_store_0 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 4600 5440 ) FS ;
- row_store_1 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 4600 8160 ) N ;
END COMPONENTS
PINS 3 ;
- center_valid + NET center_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -70 -1000 ) ( 70 1000 )
    + PLACED ( 40250 26200 ) N ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met3 ( -1000 -150 ) ( 1000 150 )
    + PLACED ( 45000 21080 ) N ;
- row_data[0] + NET row_data[0] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met3 ( -1000 -150 ) ( 1000 150 )
    + PLACED ( 1000 21080 ) N ;
END PINS
NETS 3 ;
- center_valid ( PIN center_valid ) ( row_store_1 Q ) ;
- clk ( PIN clk ) ( row_store_0 CLK ) ( row_store_1 CLK ) ;
- row_data[0] ( PIN row_data[0] ) ( row_store_0 D ) ;
END NETS
END DESIGN
