# The west bank placed R0, so its pin edge faces the core edge instead of the logic column
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bank_outward ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 88128 123120 ) ;
ROW ROW_0 asap7sc7p5t 1080 87480 N DO 1592 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 121770 N DO 1592 BY 1 STEP 54 0 ;
COMPONENTS 1 ;
    - u_bank0.u_ram fakeram_256x128 + FIXED ( 1080 1104 ) N ;
END COMPONENTS
END DESIGN
