# Small lane of tests/handoff_fails.sh, placed: an input buffer, a register and an output inverter
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 5400 ) ;
ROW ROW_0 asap7sc7p5t 0 1080 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 1350 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
- u_in BUFx2_ASAP7_75t_R + PLACED ( 540 1080 ) FS ;
- r_lane DFFHQNx1_ASAP7_75t_R + PLACED ( 1620 1080 ) FS ;
- u_out INVx1_ASAP7_75t_R + PLACED ( 3240 1350 ) N ;
END COMPONENTS
PINS 5 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 1000 12 ) N ;
- din + NET din + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 2000 12 ) N ;
- dout + NET dout + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 3000 12 ) N ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
  + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 1000 5376 ) N ;
- VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
  + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 2000 5376 ) N ;
END PINS
SPECIALNETS 2 ;
- VDD ( PIN VDD ) ( * VDD ) + USE POWER ;
- VSS ( PIN VSS ) ( * VSS ) + USE GROUND ;
END SPECIALNETS
NETS 5 ;
- clk ( PIN clk ) ( r_lane CLK ) ;
- din ( PIN din ) ( u_in A ) ;
- d1 ( u_in Y ) ( r_lane D ) ;
- q_n ( r_lane QN ) ( u_out A ) ;
- dout ( u_out Y ) ( PIN dout ) ;
END NETS
END DESIGN
