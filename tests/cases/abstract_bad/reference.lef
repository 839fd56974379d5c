VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO scutum_spgemm
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 282.96 BY 212.22 ;
  PIN op_tready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 92.288 0.072 92.36 ;
    END
  END op_tready
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT 20 0 21.6 212.22 ;
        RECT 60 0 61.6 212.22 ;
    END
  END VDD
  OBS
    LAYER M1 ;
      RECT 0 0 282.96 212.22 ;
  END
END scutum_spgemm
END LIBRARY
