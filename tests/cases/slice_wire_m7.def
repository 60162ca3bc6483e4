# A signal net routed on M7, above the slice's top layer
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wire_m7 ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 88128 123120 ) ;
ROW ROW_0 asap7sc7p5t 1080 60480 N DO 1592 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_driver BUFx2_ASAP7_75t_R + PLACED ( 20034 60480 ) N ;
    - u_load BUFx2_ASAP7_75t_R + PLACED ( 60048 60480 ) N ;
END COMPONENTS
NETS 1 ;
    - long_net ( u_driver Y ) ( u_load A )
      + ROUTED M7 ( 20016 60624 ) ( 60016 * ) ;
END NETS
END DESIGN
