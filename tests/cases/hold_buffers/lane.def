# Lane case for scripts/hold_buffers.tcl: hold buffers from a PHY port, into an SI pin and into an inverter
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 N DO 200 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
- u_source SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) FS ;
- u_reg SDFHx1_ASAP7_75t_R + PLACED ( 1620 0 ) FS ;
- u_inv INVx1_ASAP7_75t_R + PLACED ( 3240 0 ) FS ;
- hold1 BUFx2_ASAP7_75t_R + PLACED ( 0 270 ) N ;
- hold2 BUFx2_ASAP7_75t_R + PLACED ( 540 270 ) N ;
- hold3 BUFx2_ASAP7_75t_R + PLACED ( 1080 270 ) N ;
END COMPONENTS
PINS 1 ;
- phy_data[0] + NET phy_data[0] + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 5 ;
- phy_data[0] ( PIN phy_data[0] ) ( hold1 A ) ;
- phy_held ( hold1 Y ) ( u_reg D ) ;
- q ( u_source QN ) ( hold2 A ) ( hold3 A ) ;
- scan ( hold2 Y ) ( u_reg SI ) ;
- other ( hold3 Y ) ( u_inv A ) ;
END NETS
END DESIGN
