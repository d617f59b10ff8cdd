VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO bonaire_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 147 BY 180 ;
  PIN pt_in[0]
    DIRECTION INPUT ;
    PORT
      LAYER M5 ;
        RECT 4.500 179.500 4.524 180.000 ;
    END
  END pt_in[0]
  PIN pt_in[287]
    DIRECTION INPUT ;
    PORT
      LAYER M5 ;
        RECT 73.380 179.500 73.404 180.000 ;
    END
  END pt_in[287]
  PIN pt_in[575]
    DIRECTION INPUT ;
    PORT
      LAYER M5 ;
        RECT 142.500 179.500 142.524 180.000 ;
    END
  END pt_in[575]
  PIN pt_out[0]
    DIRECTION OUTPUT ;
    PORT
      LAYER M5 ;
        RECT 4.500 0.000 4.524 0.500 ;
    END
  END pt_out[0]
  PIN pt_out[287]
    DIRECTION OUTPUT ;
    PORT
      LAYER M5 ;
        RECT 73.380 0.000 73.404 0.500 ;
    END
  END pt_out[287]
  PIN pt_out[575]
    DIRECTION OUTPUT ;
    PORT
      LAYER M5 ;
        RECT 142.500 0.000 142.524 0.500 ;
    END
  END pt_out[575]
END bonaire_slice

END LIBRARY
