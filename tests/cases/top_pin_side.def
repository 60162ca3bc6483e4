# A math engine pin on the west edge, where only NoC and pointer pins belong
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pin_side ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100008 100008 ) ;
PINS 2 ;
    - me_srca_valid + NET me_srca_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 50004 ) N ;
    - noc_in_valid + NET noc_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 60012 ) N ;
END PINS
NETS 2 ;
    - me_srca_valid ( PIN me_srca_valid ) ;
    - noc_in_valid ( PIN noc_in_valid ) ;
END NETS
END DESIGN
