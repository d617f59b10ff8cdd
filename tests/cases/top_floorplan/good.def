VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bonaire_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 364014 790020 ) ;
COMPONENTS 8 ;
    - u_slice0 bonaire_slice + FIXED ( 8076 584016 ) N ;
    - u_slice1 bonaire_slice + FIXED ( 8076 392064 ) N ;
    - u_slice2 bonaire_slice + FIXED ( 8076 200112 ) N ;
    - u_slice3 bonaire_slice + FIXED ( 8076 8112 ) N ;
    - u_slice4 bonaire_slice + FIXED ( 208980 584016 ) FN ;
    - u_slice5 bonaire_slice + FIXED ( 208980 392064 ) FN ;
    - u_slice6 bonaire_slice + FIXED ( 208980 200112 ) FN ;
    - u_slice7 bonaire_slice + FIXED ( 208980 8112 ) FN ;
END COMPONENTS
PINS 5 ;
    - req0_valid + NET req0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -150 ) ( 12 150 )
        + FIXED ( 173964 789870 ) N ;
    - commit_req + NET commit_req + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -150 ) ( 12 150 )
        + FIXED ( 180012 789870 ) N ;
    - s_axil_awvalid + NET s_axil_awvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -150 ) ( 12 150 )
        + FIXED ( 190092 789870 ) N ;
    - media0_valid + NET media0_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -150 -12 ) ( 150 12 )
        + FIXED ( 150 674124 ) N ;
    - media7_valid + NET media7_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -150 -12 ) ( 150 12 )
        + FIXED ( 363864 98124 ) N ;
END PINS
END DESIGN
