# Base revision of a small routed layout: two memories, two cells, and a supply grid of rails, straps and vias
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN scutum_spgemm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 45000 ) ;
VIAS 2 ;
    - via5_6_120_288_1_2_58_322 + VIARULE M6_M5widePWR1p152 + CUTSIZE 24 288  + LAYERS M5 V5 M6  + CUTSPACING 34 34  + ENCLOSURE 19 0 0 0  + ROWCOL 1 2  ;
    - via6_7_544_288_4_7_78_78 + VIARULE M7_M6 + CUTSIZE 32 32  + LAYERS M6 V6 M7  + CUTSPACING 46 46  + ENCLOSURE 11 11 22 11  + ROWCOL 4 7  ;
END VIAS
COMPONENTS 4 ;
    - g_set\[0\].g_a_bank\[0\].u_bank.u_ram fakeram7_256x32 + FIXED ( 2000 2160 ) N ;
    - g_engine\[0\].u_engine.g_bank\[0\].u_bank.u_ram fakeram_256x64 + FIXED ( 30000 2160 ) FN ;
    - u_launch DFFHQNx1_ASAP7_75t_R + PLACED ( 20034 2160 ) N ;
    - u_capture DFFHQNx1_ASAP7_75t_R + PLACED ( 22032 3240 ) FS ;
END COMPONENTS
PINS 3 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 21024 42 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -20000 ) ( 800 20000 )
        + LAYER M9 ( -20800 -20000 ) ( -19200 20000 )
        + FIXED ( 40000 22500 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -800 -20000 ) ( 800 20000 )
        + LAYER M9 ( -20800 -20000 ) ( -19200 20000 )
        + FIXED ( 50000 22500 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M2 18 + SHAPE FOLLOWPIN ( 1000 3240 ) ( 59000 3240 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1000 3240 ) ( 59000 3240 )
      NEW M5 120 + SHAPE STRIPE ( 12000 1000 ) ( 12000 44000 )
      NEW M6 288 + SHAPE STRIPE ( 1000 20048 ) ( 59000 20048 )
      NEW M7 544 + SHAPE STRIPE ( 24000 1000 ) ( 24000 44000 )
      NEW M5 0 + SHAPE STRIPE ( 12000 20048 ) via5_6_120_288_1_2_58_322
      NEW M6 0 + SHAPE STRIPE ( 24000 20048 ) via6_7_544_288_4_7_78_78
      NEW M3 34 + SHAPE DRCFILL ( 11955 3240 ) ( 12045 3240 ) ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M2 18 + SHAPE FOLLOWPIN ( 1000 2160 ) ( 59000 2160 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1000 2160 ) ( 59000 2160 )
      NEW M5 120 + SHAPE STRIPE ( 14000 1000 ) ( 14000 44000 )
      NEW M6 288 + SHAPE STRIPE ( 1000 22048 ) ( 59000 22048 )
      NEW M7 544 + SHAPE STRIPE ( 26000 1000 ) ( 26000 44000 )
      NEW M7 544 + SHAPE STRIPE ( 46000 1000 ) ( 46000 44000 )
      NEW M5 0 + SHAPE STRIPE ( 14000 22048 ) via5_6_120_288_1_2_58_322
      NEW M6 0 + SHAPE STRIPE ( 26000 22048 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 46000 22048 ) via6_7_544_288_4_7_78_78 ;
END SPECIALNETS
NETS 1 ;
    - core_clk ( PIN core_clk ) ( u_launch CLK ) ( u_capture CLK ) + USE CLOCK
      + ROUTED M4 ( 21024 42 ) ( * 2700 )
      NEW M4 ( 20034 2700 ) ( 22032 * ) ;
END NETS
END DESIGN
