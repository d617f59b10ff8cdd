# ============================================================================
# bonaire_slice.lef : one-pin slice abstract for the hand-off cases
# ============================================================================
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO bonaire_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 10.000 BY 12.000 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 0.000 5.000 0.100 5.100 ;
    END
  END clk
  OBS
    LAYER M5 ;
      RECT 0.000 0.000 10.000 12.000 ;
  END
END bonaire_slice

END LIBRARY
