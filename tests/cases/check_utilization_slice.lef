# ============================================================================
# check_utilization_slice.lef : outline of a small slice for the top cases
# ============================================================================
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO bonaire_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 10.000 BY 20.000 ;
END bonaire_slice

END LIBRARY
