# ============================================================================
# slice_floorplan_bad.def : slice layout that breaks the floorplan rules
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bonaire_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 147312 180090 ) ;
COMPONENTS 5 ;
    - g_way\[0\].u_way/u_sram.u_macro fakeram_256x128 + FIXED ( 0 96090 ) N ;
    - g_way\[1\].u_way/u_sram.u_macro fakeram_256x128 + FIXED ( 36720 96090 ) N ;
    - g_way\[4\].u_way/u_sram.u_macro fakeram_256x128 + FIXED ( 0 0 ) FN ;
    - g_way\[5\].u_way/u_sram.u_macro fakeram_256x128 + FIXED ( 36720 0 ) N ;
    - u_media_q/valid_q SDFHx1_ASAP7_75t_R + PLACED ( 17000 50000 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -100 -12 ) ( 100 12 ) + FIXED ( 100 90060 ) N ;
    - media_valid + NET media_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -100 -12 ) ( 100 12 ) + FIXED ( 147212 90060 ) N ;
    - pt_in[0] + NET pt_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -100 ) ( 12 100 ) + FIXED ( 1500 179990 ) N ;
    - pt_out[0] + NET pt_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -100 ) ( 12 100 ) + FIXED ( 1740 100 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M7 ( -100 -12 ) ( 100 12 ) + FIXED ( 147212 20000 ) N ;
END PINS
NETS 1 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_media_q/valid_q SI ) + USE SIGNAL ;
END NETS
END DESIGN
