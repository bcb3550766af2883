# Bad input for scripts/hold_buffers.tcl: two hold buffers driving each other, a chain with no end
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 N DO 200 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
- hold8 BUFx2_ASAP7_75t_R + PLACED ( 0 270 ) N ;
- hold9 BUFx2_ASAP7_75t_R + PLACED ( 540 270 ) N ;
END COMPONENTS
NETS 2 ;
- ring_a ( hold8 Y ) ( hold9 A ) ;
- ring_b ( hold9 Y ) ( hold8 A ) ;
END NETS
END DESIGN
