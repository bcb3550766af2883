# Bad input for scripts/level_figures.tcl: an instance named like a hold buffer (hold7) on a NAND gate.
# Hold buffers are told by the name that OpenROAD's repair_timing gives them, so the script must stop here.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN level_figures_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 N DO 200 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
- u_inv INVx1_ASAP7_75t_R + PLACED ( 540 0 ) FS ;
- hold6 BUFx2_ASAP7_75t_R + PLACED ( 1080 0 ) FS ;
- hold7 NAND2xp5_ASAP7_75t_R + PLACED ( 1620 0 ) FS ;
- u_fast INVx1_ASAP7_75t_SL + PLACED ( 540 270 ) N ;
END COMPONENTS
END DESIGN
