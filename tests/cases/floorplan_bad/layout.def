VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN scutum_spgemm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 4 ;
    - g_engine\[0\].u_engine.g_bank\[0\].u_bank.u_ram fakeram_256x64 + FIXED ( 20000 20000 ) E ;
    - u_chain_core SDFHx1_ASAP7_75t_L + PLACED ( 80000 10000 ) N ;
    - u_chain_fabric SDFHx1_ASAP7_75t_L + PLACED ( 80000 20000 ) N ;
    - u_near_macro BUFx2_ASAP7_75t_L + PLACED ( 62500 30000 ) N ;
END COMPONENTS
PINS 6 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 30000 42 ) N ;
    - fabric_clk + NET fabric_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 40000 42 ) N ;
    - op_tdata[0] + NET op_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 99958 50000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 50000 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 60000 42 ) N ;
    - res_tvalid + NET res_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M9 ( -40 -40 ) ( 40 40 ) + FIXED ( 99960 60000 ) N ;
END PINS
NETS 7 ;
    - core_clk ( PIN core_clk ) ( u_chain_core CLK ) + USE SIGNAL ;
    - fabric_clk ( PIN fabric_clk ) ( u_chain_fabric CLK ) + USE SIGNAL ;
    - op_tdata[0] ( PIN op_tdata[0] ) ( u_chain_core D ) ( u_chain_fabric D ) ( u_near_macro A ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_chain_core SI ) + USE SIGNAL ;
    - core_q ( u_chain_core QN ) ( u_chain_fabric SI ) + USE SIGNAL ;
    - fabric_q ( u_chain_fabric QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - res_tvalid ( u_near_macro Y ) ( PIN res_tvalid ) + USE SIGNAL ;
END NETS
END DESIGN
