# A buffer placed inside the monitor keep-out, which is otherwise blocked as the flow blocks it
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN keepout_cell ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100008 100008 ) ;
ROW ROW_0 asap7sc7p5t 30024 1080 N DO 1300 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 40500 N DO 1800 BY 1 STEP 54 0 ;
COMPONENTS 1 ;
    - u_monitor_side BUFx2_ASAP7_75t_R + PLACED ( 10044 10260 ) N ;
END COMPONENTS
BLOCKAGES 5 ;
    - LAYER M1 RECT ( 0 0 ) ( 30000 30000 ) ;
    - LAYER M2 RECT ( 0 0 ) ( 30000 30000 ) ;
    - LAYER M3 RECT ( 0 0 ) ( 30000 30000 ) ;
    - LAYER M4 RECT ( 0 0 ) ( 30000 30000 ) ;
    - PLACEMENT RECT ( 0 0 ) ( 30000 30000 ) ;
END BLOCKAGES
END DESIGN
