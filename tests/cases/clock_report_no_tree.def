# ============================================================================
# clock_report_no_tree.def : ten registers on the clock port, no tree
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bonaire_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2700 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 200 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
- flop0 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- flop1 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
- flop2 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 0 ) N ;
- flop3 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 0 ) N ;
- flop4 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 0 ) N ;
- flop5 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 0 ) N ;
- flop6 DFFHQNx1_ASAP7_75t_R + PLACED ( 6480 0 ) N ;
- flop7 DFFHQNx1_ASAP7_75t_R + PLACED ( 7560 0 ) N ;
- flop8 DFFHQNx1_ASAP7_75t_R + PLACED ( 8640 0 ) N ;
- flop9 DFFHQNx1_ASAP7_75t_R + PLACED ( 9720 0 ) N ;
END COMPONENTS
PINS 2 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + PORT
    + LAYER M4 ( -18 -18 ) ( 18 18 )
    + PLACED ( 0 1350 ) N ;
- d + NET d + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -18 -18 ) ( 18 18 )
    + PLACED ( 10800 1350 ) N ;
END PINS
NETS 2 ;
- clk ( PIN clk ) ( flop0 CLK ) ( flop1 CLK ) ( flop2 CLK ) ( flop3 CLK ) ( flop4 CLK )
  ( flop5 CLK ) ( flop6 CLK ) ( flop7 CLK ) ( flop8 CLK ) ( flop9 CLK ) + USE CLOCK ;
- d ( PIN d ) ( flop0 D ) ( flop1 D ) ( flop2 D ) ( flop3 D ) ( flop4 D )
  ( flop5 D ) ( flop6 D ) ( flop7 D ) ( flop8 D ) ( flop9 D ) + USE SIGNAL ;
END NETS
END DESIGN
