# An empty top layout that breaks no rule of its own, for cases that test the settings
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clean ;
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
END DESIGN
