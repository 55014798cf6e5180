# Bad tile for scripts/check_floorplan.py: in_valid sits on the north edge, where outputs belong.
# The case has no cells, grid or flops, so the check reports those too.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fec_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 41580 83160 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 731 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 731 BY 1 STEP 54 0 ;
PINS 3 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 200 )
    + FIXED ( 20796 0 ) N ;
- in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M3 ( -9 -200 ) ( 9 0 )
    + FIXED ( 20745 83160 ) N ;
- out_valid + NET out_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -200 ) ( 12 0 )
    + FIXED ( 20892 83160 ) N ;
END PINS
NETS 3 ;
- clk ( PIN clk ) + USE SIGNAL ;
- in_valid ( PIN in_valid ) + USE SIGNAL ;
- out_valid ( PIN out_valid ) + USE SIGNAL ;
END NETS
END DESIGN
