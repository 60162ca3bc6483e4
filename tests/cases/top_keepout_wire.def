# A supply rail on M2 that runs into the monitor keep-out
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN keepout_wire ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100008 100008 ) ;
ROW ROW_0 asap7sc7p5t 1080 40500 N DO 1800 BY 1 STEP 54 0 ;
BLOCKAGES 5 ;
    - LAYER M1 RECT ( 0 0 ) ( 30000 30000 ) ;
    - LAYER M2 RECT ( 0 0 ) ( 30000 30000 ) ;
    - LAYER M3 RECT ( 0 0 ) ( 30000 30000 ) ;
    - LAYER M4 RECT ( 0 0 ) ( 30000 30000 ) ;
    - PLACEMENT RECT ( 0 0 ) ( 30000 30000 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VSS + USE GROUND
      + ROUTED M2 18 + SHAPE FOLLOWPIN ( 1080 20250 ) ( 98280 20250 ) ;
END SPECIALNETS
END DESIGN
