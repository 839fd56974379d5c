# Scan settings: the flops that get a scan twin and the chains by clock

set scan_cell SDFHx1

# Placement may size scan flops up
set scan_masters SDFH*
set scan_enable scan_en

# Flops with an asynchronous reset have no scan twin and stay out, as do synchronizer first stages
set scan_flop_pattern DFFHQN*

set scan_chains {
  core_clk   {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
  fabric_clk {15}
}
