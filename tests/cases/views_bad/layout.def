VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN views_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 40000 ) ;
PINS 3 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -19000 ) ( 800 19000 )
        + FIXED ( 10000 20000 ) N
      + PORT
        + LAYER M8 ( -25000 -800 ) ( 25000 800 )
        + FIXED ( 30000 5000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -800 -19000 ) ( 800 19000 )
        + FIXED ( 30000 20000 ) N
      + PORT
        + LAYER M8 ( -25000 -800 ) ( 25000 800 )
        + FIXED ( 30000 15000 ) N ;
    - irq + NET irq + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 20000 0 ) N ;
END PINS
END DESIGN
