VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO views_bad
  CLASS BLOCK ;
  SIZE 60 BY 40 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  9.2 1 10.8 39 ;
    END
    PORT
      LAYER M8 ;
        RECT  5 4.2 55 5.8 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  29.2 1 30.8 39 ;
        RECT  49.2 1 50.8 39 ;
    END
  END VSS
  PIN irq
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.988 0 20.012 0.084 ;
    END
  END irq
END views_bad

END LIBRARY
