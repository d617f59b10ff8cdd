VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10800 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 370 BY 1 STEP 54 0 ;
COMPONENTS 13 ;
    - clkbuf_0 BUFx4_ASAP7_75t_R + PLACED ( 9720 5400 ) N ;
    - reg0 SDFHx1_ASAP7_75t_R + PLACED ( 2160 540 ) N ;
    - reg1 SDFHx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - spare_c0_0 SDFHx1_ASAP7_75t_R + FIXED ( 4860 2700 ) N ;
    - spare_c0_1 NAND2x1_ASAP7_75t_R + FIXED ( 5670 2700 ) N ;
    - spare_c0_2 NAND2x1_ASAP7_75t_R + FIXED ( 6048 2700 ) N ;
    - spare_c0_3 INVx1_ASAP7_75t_R + FIXED ( 4320 2970 ) FS ;
    - spare_c0_tie0 TIELOx1_ASAP7_75t_R + FIXED ( 4644 2970 ) FS ;
    - spare_c1_0 SDFHx1_ASAP7_75t_R + FIXED ( 14040 8100 ) N ;
    - spare_c1_1 NAND2x1_ASAP7_75t_R + FIXED ( 15390 8100 ) N ;
    - spare_c1_2 NAND2x1_ASAP7_75t_R + FIXED ( 15768 8100 ) N ;
    - spare_c1_3 INVx1_ASAP7_75t_R + FIXED ( 14040 8370 ) N ;
    - spare_c1_tie0 TIELOx1_ASAP7_75t_R + FIXED ( 14364 8370 ) FS ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;
    - din + NET din + DIRECTION INPUT + USE SIGNAL ;
    - din1 + NET din1 + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL ;
    - scan_out + NET scan_out + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 11 ;
    - clk ( PIN clk ) ( clkbuf_0 A ) + USE CLOCK ;
    - clknet_0_clk ( clkbuf_0 Y ) ( reg0 CLK ) ( reg1 CLK ) ( spare_c0_0 CLK )
      ( spare_c1_0 CLK ) + USE CLOCK
      + ROUTED M2 ( 9800 5500 ) ( 4400 * ) ;
    - din ( PIN din ) ( reg0 D ) + USE SIGNAL ;
    - din1 ( PIN din1 ) ( reg1 D ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( reg0 SE ) ( reg1 SE ) + USE SIGNAL ;
    - scan_in ( PIN scan_in ) ( reg0 SI ) + USE SIGNAL ;
    - chain_0 ( reg0 QN ) ( reg1 SI ) + USE SIGNAL ;
    - scan_out ( PIN scan_out ) ( reg1 QN ) + USE SIGNAL ;
    - spare_c0_lo0 ( spare_c0_tie0 L ) ( spare_c0_0 D ) ( spare_c0_0 SE ) ( spare_c0_0 SI ) ( spare_c0_1 A )
      ( spare_c0_1 B ) ( spare_c0_2 A ) ( spare_c0_2 B ) ( spare_c0_3 A ) + USE SIGNAL
      + ROUTED M1 ( 4700 3000 ) ( * 2800 ) ;
    - spare_c1_lo0 ( spare_c1_tie0 L ) ( spare_c1_0 D ) ( spare_c1_0 SE ) ( spare_c1_0 SI ) ( spare_c1_1 A )
      ( spare_c1_1 B ) ( spare_c1_2 A ) ( spare_c1_2 B ) ( spare_c1_3 A ) + USE SIGNAL ;
    - spare_c1_3_y ( spare_c1_3 Y ) + USE SIGNAL ;
END NETS
END DESIGN
