# The ck_cfg chain ending on the first stage of a synchronizer
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sync_tail ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100008 100008 ) ;
ROW ROW_0 asap7sc7p5t 1080 40500 N DO 1800 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_cfg_front.u_sync.meta SDFHx1_ASAP7_75t_R + PLACED ( 20034 40500 ) N ;
    - scan_tail_36 INVx2_ASAP7_75t_R + PLACED ( 30024 40500 ) N ;
END COMPONENTS
PINS 4 ;
    - ck_cfg + NET ck_cfg + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 10008 99966 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 11016 99966 ) N ;
    - scan_in[36] + NET scan_in[36] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 12024 99966 ) N ;
    - scan_out[36] + NET scan_out[36] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 13032 99966 ) N ;
END PINS
NETS 5 ;
    - ck_cfg ( PIN ck_cfg ) ( u_cfg_front.u_sync.meta CLK ) ;
    - scan_en ( PIN scan_en ) ( u_cfg_front.u_sync.meta SE ) ;
    - scan_in[36] ( PIN scan_in[36] ) ( u_cfg_front.u_sync.meta SI ) ;
    - chain_tail ( u_cfg_front.u_sync.meta QN ) ( scan_tail_36 A ) ;
    - scan_out[36] ( PIN scan_out[36] ) ( scan_tail_36 Y ) ;
END NETS
END DESIGN
