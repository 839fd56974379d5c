# Shift mode of the bad routed case: a hold margin that no register path meets
create_clock -name core_clk -period 5000 [get_ports core_clk]
set_clock_uncertainty -hold 500 [get_clocks core_clk]
set_input_delay -clock core_clk 0 [get_ports {op_tdata[0]}]
set_output_delay -clock core_clk 0 [get_ports res_tvalid]
