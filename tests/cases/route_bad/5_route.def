# Routed layout that breaks each bar of the route check: an unplaced memory, two overlapping ones and
# one past the die edge, supply pins off their nets, and a net without a wire
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN scutum_spgemm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
COMPONENTS 7 ;
    - g_set\[0\].g_a_bank\[0\].u_bank.u_ram fakeram7_256x32 + FIXED ( 2000 2000 ) N ;
    - g_set\[0\].g_a_bank\[1\].u_bank.u_ram fakeram7_256x32 + FIXED ( 8000 10000 ) N ;
    - g_engine\[0\].u_engine.g_bank\[0\].u_bank.u_ram fakeram_256x64 + FIXED ( 50000 10000 ) N ;
    - g_engine\[0\].u_engine.g_bank\[1\].u_bank.u_ram fakeram_256x64 + UNPLACED ;
    - u_launch DFFHQNx1_ASAP7_75t_R + PLACED ( 30024 30240 ) N ;
    - u_buffer BUFx2_ASAP7_75t_R + PLACED ( 32022 30240 ) N ;
    - u_capture DFFHQNx1_ASAP7_75t_R + PLACED ( 34020 30240 ) N ;
END COMPONENTS
PINS 5 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 30024 42 ) N ;
    - op_tdata[0] + NET op_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 30240 ) N ;
    - res_tvalid + NET res_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 59958 30240 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER M9 ( -400 -400 ) ( 400 400 ) + FIXED ( 30000 50000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT + LAYER M9 ( -400 -400 ) ( 400 400 ) + FIXED ( 30000 54000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( u_launch VDD ) ( u_buffer VDD ) ( u_capture VDD )
      ( g_set\[0\].g_a_bank\[0\].u_bank.u_ram VDD ) ( g_set\[0\].g_a_bank\[1\].u_bank.u_ram VDD )
      ( g_engine\[0\].u_engine.g_bank\[0\].u_bank.u_ram VDD ) ( g_engine\[0\].u_engine.g_bank\[1\].u_bank.u_ram VDD )
      ( g_engine\[0\].u_engine.g_bank\[1\].u_bank.u_ram VSS ) + USE POWER
      + ROUTED M9 800 + SHAPE STRIPE ( 1000 50000 ) ( 59000 50000 ) ;
    - VSS ( PIN VSS ) ( u_launch VSS ) ( u_capture VSS )
      ( g_set\[0\].g_a_bank\[0\].u_bank.u_ram VSS ) ( g_set\[0\].g_a_bank\[1\].u_bank.u_ram VSS )
      ( g_engine\[0\].u_engine.g_bank\[0\].u_bank.u_ram VSS ) + USE GROUND
      + ROUTED M9 800 + SHAPE STRIPE ( 1000 54000 ) ( 59000 54000 ) ;
END SPECIALNETS
NETS 5 ;
    - core_clk ( PIN core_clk ) ( u_launch CLK ) ( u_capture CLK ) + USE CLOCK
      + ROUTED M4 ( 30024 42 ) ( * 29808 )
      NEW M4 ( 30024 29808 ) ( 34020 * ) ;
    - op_tdata[0] ( PIN op_tdata[0] ) ( u_launch D ) + USE SIGNAL
      + ROUTED M4 ( 42 30240 ) ( 30240 * ) ;
    - launch_q ( u_launch QN ) ( u_buffer A ) + USE SIGNAL
      + ROUTED M2 ( 30996 30348 ) ( 32112 * ) ;
    - capture_d ( u_buffer Y ) ( u_capture D ) + USE SIGNAL ;
    - res_tvalid ( u_capture QN ) ( PIN res_tvalid ) + USE SIGNAL
      + ROUTED M4 ( 34992 30240 ) ( 59958 * ) ;
END NETS
END DESIGN
