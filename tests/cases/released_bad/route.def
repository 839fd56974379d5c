VERSION 5.8 ;
DESIGN scutum_spgemm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 282960 212220 ) ;
END DESIGN
