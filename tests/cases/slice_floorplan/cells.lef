# ============================================================================
# cells.lef : sizes of the small slice cases of the floorplan check
# ============================================================================
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO fakeram_64x20
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 5.320 BY 11.200 ;
END fakeram_64x20

MACRO SDFHx1_ASAP7_75t_R
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 1.350 BY 0.270 ;
END SDFHx1_ASAP7_75t_R

END LIBRARY
