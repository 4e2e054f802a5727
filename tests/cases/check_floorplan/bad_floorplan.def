# ============================================================================
# bad_floorplan.def  Placed design with planted floorplan faults
# ============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tringa_chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000000 2000000 ) ;

ROW row_0 CoreSite 400000 400000 N DO 2500 BY 1 STEP 480 0 ;
ROW row_1 CoreSite 400000 1596220 FS DO 2500 BY 1 STEP 480 0 ;

TRACKS X 0 DO 4167 STEP 480 LAYER Metal1 ;
TRACKS Y 0 DO 4762 STEP 420 LAYER Metal1 ;
TRACKS X 0 DO 4167 STEP 480 LAYER Metal2 ;
TRACKS Y 0 DO 4762 STEP 420 LAYER Metal2 ;
TRACKS X 0 DO 4167 STEP 480 LAYER Metal3 ;
TRACKS Y 0 DO 4762 STEP 420 LAYER Metal3 ;
TRACKS X 0 DO 4167 STEP 480 LAYER Metal4 ;
TRACKS Y 0 DO 4762 STEP 420 LAYER Metal4 ;

COMPONENTS 5 ;
- u_core.u_bad_facing.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 420000 420000 ) N ;
- u_core.u_bad_turned.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 420000 800000 ) W ;
- u_core.u_in_halo sg13g2_inv_1 + PLACED ( 600000 578000 ) N ;
- u_pad_clk sg13g2_IOPadIn + FIXED ( 0 900000 ) W ;
- u_pad_rin_data_0 sg13g2_IOPadIn + FIXED ( 1820000 900000 ) E ;
END COMPONENTS

PINS 2 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal3 ( -1000 -1000 ) ( 1000 1000 ) + FIXED ( 1000 940000 ) N ;
- rin_data[0] + NET rin_data[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal3 ( -1000 -1000 ) ( 1000 1000 ) + FIXED ( 1999000 940000 ) N ;
END PINS

NETS 3 ;
- clk ( PIN clk ) ( u_pad_clk pad ) ;
- rin_data[0] ( PIN rin_data[0] ) ( u_pad_rin_data_0 pad ) ;
- clk_core ( u_pad_clk p2c ) ( u_core.u_in_halo A )
  + ROUTED TopMetal1 ( 300000 940000 ) ( 600000 * ) ;
END NETS

END DESIGN
