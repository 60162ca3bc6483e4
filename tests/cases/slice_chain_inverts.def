# One scan chain of a single SDFH flop with no inverter at its tail, so scan_out is the inverse of scan_in
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN chain_inverts ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 88128 123120 ) ;
ROW ROW_0 asap7sc7p5t 1080 60480 N DO 1592 BY 1 STEP 54 0 ;
COMPONENTS 1 ;
    - state_reg SDFHx1_ASAP7_75t_R + PLACED ( 20034 60480 ) N ;
END COMPONENTS
PINS 4 ;
    - ck_core + NET ck_core + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 40008 123078 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 41016 123078 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 42024 123078 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 43032 123078 ) N ;
END PINS
NETS 4 ;
    - ck_core ( PIN ck_core ) ( state_reg CLK ) ;
    - scan_en ( PIN scan_en ) ( state_reg SE ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( state_reg SI ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( state_reg QN ) ;
END NETS
END DESIGN
