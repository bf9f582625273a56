VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN abstract_block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 17280 ) ;
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 10812 0 ) N ;
    - in_data + NET in_data + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 5052 0 ) N ;
    - out_data + NET out_data + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 16212 0 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -1000 -7640 ) ( 1000 7640 )
        + FIXED ( 5000 8640 ) N
      + PORT
        + LAYER M8 ( -9800 -1000 ) ( 9800 1000 )
        + FIXED ( 10800 5000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -1000 -7640 ) ( 1000 7640 )
        + FIXED ( 15000 8640 ) N
      + PORT
        + LAYER M8 ( -9800 -1000 ) ( 9800 1000 )
        + FIXED ( 10800 11000 ) N ;
END PINS
END DESIGN
