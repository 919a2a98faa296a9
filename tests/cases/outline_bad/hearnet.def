VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hearnet ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2070720 1693440 ) ;
PINS 2 ;
    - clk_line + NET clk_line + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 27840 360 ) N ;
    - sb_valid + NET sb_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1089900 ) N ;
END PINS
END DESIGN
