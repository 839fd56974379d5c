# Scutum-SPGEMM fixed tile, functional mode, read after func.sdc (times in ps)

# Release of fabric_rst_n
set release_clears [get_pins {u_regs.u_front.transfer_valid*/RESETN u_fabric_reset_sync.first*/RESETN u_fabric_reset_sync.second*/RESETN}]
# The release may come at any time against fabric_clk, and reaches the AHB-Lite transfer flag and both
# flops of the fabric reset synchronizer with nothing between. A flop that it leaves metastable is
# harmless only while the three see the release within one fabric period, less the recovery and
# removal windows, of each other. We bound the port to the three clears to half the period, recovery
# time included. Hold is false from the port, so there is no minimum. Each release then arrives
# between 0 and 625 ps less its recovery time, which goes down to -85 ps, so any two differ by under
# 710 ps, against 1250 ps less under 160 ps of windows (DFFASRHQNx1, every flavour and corner). That
# leaves over 350 ps for the clock tree's skew between the three flops.
set_max_delay 625 -ignore_clock_latency -from [get_ports fabric_rst_n] -to $release_clears
