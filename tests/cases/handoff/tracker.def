# Small top of tests/handoff_fails.sh, placed: one lane, a register behind it and an output inverter
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tracker ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 8100 ) ;
ROW ROW_0 asap7sc7p5t 0 1080 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 1350 N DO 200 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
- u_lane0 lane + FIXED ( 540 2160 ) N ;
- r_top DFFHQNx1_ASAP7_75t_R + PLACED ( 7020 1080 ) FS ;
- u_out INVx1_ASAP7_75t_R + PLACED ( 8640 1350 ) N ;
END COMPONENTS
PINS 5 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 1000 12 ) N ;
- din + NET din + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 2000 12 ) N ;
- dout + NET dout + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 9000 12 ) N ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
  + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 1000 8076 ) N ;
- VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
  + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 2000 8076 ) N ;
END PINS
SPECIALNETS 2 ;
- VDD ( PIN VDD ) ( * VDD ) + USE POWER ;
- VSS ( PIN VSS ) ( * VSS ) + USE GROUND ;
END SPECIALNETS
NETS 5 ;
- clk ( PIN clk ) ( u_lane0 clk ) ( r_top CLK ) ;
- din ( PIN din ) ( u_lane0 din ) ;
- mid ( u_lane0 dout ) ( r_top D ) ;
- q_n ( r_top QN ) ( u_out A ) ;
- dout ( u_out Y ) ( PIN dout ) ;
END NETS
END DESIGN
