# ============================================================================
# check_utilization_top_bad.def : a 20 um channel and an overlap in the east
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bonaire_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 130000 ) ;
COMPONENTS 8 ;
- u_slice0 bonaire_slice + FIXED ( 0 100000 ) N ;
- u_slice1 bonaire_slice + FIXED ( 0 60000 ) N ;
- u_slice2 bonaire_slice + FIXED ( 0 30000 ) N ;
- u_slice3 bonaire_slice + FIXED ( 0 0 ) N ;
- u_slice4 bonaire_slice + FIXED ( 30000 90000 ) FN ;
- u_slice5 bonaire_slice + FIXED ( 30000 60000 ) FN ;
- u_slice6 bonaire_slice + FIXED ( 30000 45000 ) FN ;
- u_slice7 bonaire_slice + FIXED ( 30000 0 ) FN ;
END COMPONENTS
END DESIGN
