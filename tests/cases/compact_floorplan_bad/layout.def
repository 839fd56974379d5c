VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN scutum_spgemm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 225000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 5475 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 222570 FS DO 5475 BY 1 STEP 54 0 ;
COMPONENTS 15 ;
    - g_engine\[0\].u_engine.g_bank\[0\].u_bank.u_ram fakeram_256x64 + FIXED ( 10000 58000 ) N ;
    - g_engine\[0\].u_engine.g_bank\[1\].u_bank.u_ram fakeram_256x64 + FIXED ( 10000 100100 ) FN ;
    - g_engine\[0\].u_engine.g_bank\[2\].u_bank.u_ram fakeram_256x64 + FIXED ( 2160 2160 ) E ;
    - u_crowd_0 SDFHx1_ASAP7_75t_L + PLACED ( 4000 99915 ) N ;
    - u_crowd_1 SDFHx1_ASAP7_75t_L + PLACED ( 7000 99915 ) N ;
    - u_crowd_2 SDFHx1_ASAP7_75t_L + PLACED ( 10000 99915 ) N ;
    - u_crowd_3 SDFHx1_ASAP7_75t_L + PLACED ( 13000 99915 ) N ;
    - u_crowd_4 SDFHx1_ASAP7_75t_L + PLACED ( 16000 99915 ) N ;
    - u_crowd_5 SDFHx1_ASAP7_75t_L + PLACED ( 19000 99915 ) N ;
    - u_crowd_6 SDFHx1_ASAP7_75t_L + PLACED ( 22000 99915 ) N ;
    - u_crowd_7 SDFHx1_ASAP7_75t_L + PLACED ( 25000 99915 ) N ;
    - u_crowd_8 SDFHx1_ASAP7_75t_L + PLACED ( 28000 99915 ) N ;
    - u_crowd_9 SDFHx1_ASAP7_75t_L + PLACED ( 31000 99915 ) N ;
    - u_crowd_10 SDFHx1_ASAP7_75t_L + PLACED ( 34000 99915 ) N ;
    - u_crowd_11 SDFHx1_ASAP7_75t_L + PLACED ( 37000 99915 ) N ;
END COMPONENTS
END DESIGN
