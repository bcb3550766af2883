# Top case for scripts/hold_buffers.tcl: one hold buffer or chain of each class. hold1 and hold2 are a chain into
# an SI pin, hold5 runs from a PHY port to a lane pin (PHY inputs win), hold6 feeds an SI pin and an inverter.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tracker ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 40000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 N DO 200 BY 1 STEP 54 0 ;
COMPONENTS 13 ;
- u_lane0 lane + PLACED ( 20000 5000 ) N ;
- u_file fakeregfile_64x64 + PLACED ( 40000 5000 ) N ;
- u_source SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) FS ;
- u_flop SDFHx1_ASAP7_75t_R + PLACED ( 1620 0 ) FS ;
- u_next SDFHx1_ASAP7_75t_R + PLACED ( 3240 0 ) FS ;
- u_inv INVx1_ASAP7_75t_R + PLACED ( 4860 0 ) FS ;
- hold1 BUFx2_ASAP7_75t_R + PLACED ( 0 270 ) N ;
- hold2 BUFx2_ASAP7_75t_R + PLACED ( 540 270 ) N ;
- hold3 BUFx2_ASAP7_75t_R + PLACED ( 1080 270 ) N ;
- hold4 BUFx2_ASAP7_75t_R + PLACED ( 1620 270 ) N ;
- hold5 BUFx2_ASAP7_75t_R + PLACED ( 2160 270 ) N ;
- hold6 BUFx2_ASAP7_75t_R + PLACED ( 2700 270 ) N ;
- hold7 BUFx2_ASAP7_75t_R + PLACED ( 3240 270 ) N ;
END COMPONENTS
PINS 1 ;
- phy_data_0[0] + NET phy_data_0[0] + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 9 ;
- phy_data_0[0] ( PIN phy_data_0[0] ) ( hold5 A ) ;
- phy_held ( hold5 Y ) ( u_lane0 phy_data[0] ) ;
- q ( u_source QN ) ( hold1 A ) ( hold3 A ) ( hold4 A ) ( hold6 A ) ( hold7 A ) ;
- scan_first ( hold1 Y ) ( hold2 A ) ;
- scan_second ( hold2 Y ) ( u_flop SI ) ;
- file_data ( hold3 Y ) ( u_file wdata_in[0] ) ;
- lane_pop ( hold4 Y ) ( u_lane0 desk_pop ) ;
- branch ( hold6 Y ) ( u_inv A ) ( u_next SI ) ;
- data ( hold7 Y ) ( u_flop D ) ;
END NETS
END DESIGN
