# ----------------------------------------------------------------------------
# flat_part.def
# Pins of the view check's partition
# ----------------------------------------------------------------------------

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN flat_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 10800 ) ;
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -40 -50 ) ( 40 50 )
        + PLACED ( 5400 10750 ) N ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -50 -40 ) ( 50 40 )
        + PLACED ( 50 4320 ) N ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -50 -40 ) ( 50 40 )
        + PLACED ( 10750 4320 ) N ;
END PINS
END DESIGN
