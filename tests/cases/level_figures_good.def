# Good input for scripts/level_figures.tcl: one hold buffer among four flip-flops (5.68% of the cell area) and one
# SLVT cell of six
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN level_figures_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 N DO 200 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
- u_flop0 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) FS ;
- u_flop1 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 0 ) FS ;
- u_flop2 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 0 ) FS ;
- u_flop3 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 0 ) FS ;
- hold1 BUFx2_ASAP7_75t_R + PLACED ( 4320 0 ) FS ;
- u_fast INVx1_ASAP7_75t_SL + PLACED ( 540 270 ) N ;
END COMPONENTS
END DESIGN
