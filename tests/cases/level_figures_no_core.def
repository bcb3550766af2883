# Bad input for scripts/level_figures.tcl: cells but no rows, so the database has no core area.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN level_figures_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
COMPONENTS 4 ;
- u_inv INVx1_ASAP7_75t_R + PLACED ( 540 0 ) FS ;
- hold6 BUFx2_ASAP7_75t_R + PLACED ( 1080 0 ) FS ;
- u_nand NAND2xp5_ASAP7_75t_R + PLACED ( 1620 0 ) FS ;
- u_fast INVx1_ASAP7_75t_SL + PLACED ( 540 270 ) N ;
END COMPONENTS
END DESIGN
