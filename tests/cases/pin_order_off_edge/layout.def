VERSION 5.8 ;
DESIGN pin_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 20000 ) ( 10000 20000 ) ( 10000 10000 ) ( 20000 10000 ) ( 20000 0 ) ;
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -36 ) ( 12 36 )
        + PLACED ( 36 5000 ) N ;
    - notch_out + NET notch_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -36 ) ( 12 36 )
        + PLACED ( 9964 15000 ) N ;
    - stray + NET stray + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -36 ) ( 12 36 )
        + PLACED ( 5000 5000 ) N ;
END PINS
END DESIGN
