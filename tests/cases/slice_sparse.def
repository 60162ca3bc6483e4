# A slice outline that holds one cell, far below the utilization target
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sparse ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 88128 123120 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1592 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 121770 N DO 1592 BY 1 STEP 54 0 ;
COMPONENTS 1 ;
    - u_only BUFx2_ASAP7_75t_R + PLACED ( 40014 1080 ) N ;
END COMPONENTS
END DESIGN
