# Scutum-SPGEMM, functional mode (times in ps, loads in fF)

# Clocks
# The timing ECO builds for 625 ps by setting CORE_PERIOD.
set core_period 652
if {[info exists ::env(CORE_PERIOD)]} {
    set core_period $::env(CORE_PERIOD)
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

set fabric_period 1250
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
set_clock_uncertainty -setup 35 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# Mode
# Functional mode: scan shift is off and the reset synchronizers are in the reset path.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the test bypass of the reset synchronizers is off.
set_case_analysis 0 [get_ports test_mode]

# Port environment
# The block's timing views are written with SDC_DRIVING_CELL=0, since the timing model would
# count the clock port's driving cell into every arc.
if {![info exists ::env(SDC_DRIVING_CELL)] || $::env(SDC_DRIVING_CELL)} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set memories [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# Operand stream
set op_inputs [get_ports {op_tdata[*] op_tkeep[*] op_tlast op_tvalid}]
set_input_delay {*}$core_outside -max [expr {0.5 * $core_period}] $op_inputs
set_input_delay {*}$core_outside -min 0 $op_inputs
set_output_delay {*}$core_outside -max [expr {0.5 * $core_period}] [get_ports op_tready]
set_output_delay {*}$core_outside -min 0 [get_ports op_tready]

# Result stream
set_input_delay {*}$core_outside -max [expr {0.4 * $core_period}] [get_ports res_tready]
set_input_delay {*}$core_outside -min 0 [get_ports res_tready]
set res_outputs [get_ports {res_tdata[*] res_tkeep[*] res_tlast res_tvalid}]
set_output_delay {*}$core_outside -max [expr {0.4 * $core_period}] $res_outputs
set_output_delay {*}$core_outside -min 0 $res_outputs

# Register port and interrupt
set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set_input_delay {*}$fabric_outside -max 560 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set fabric_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp irq}]
set_output_delay {*}$fabric_outside -max 625 $fabric_outputs
set_output_delay {*}$fabric_outside -min 0 $fabric_outputs

# Scan ports, chains 0 to 14 on core_clk and chain 15 on fabric_clk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max [expr {0.5 * $core_period}] [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max [expr {0.5 * $core_period}] [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$fabric_outside -max [expr {0.5 * $fabric_period}] [get_ports {scan_in[15]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$fabric_outside -max [expr {0.5 * $fabric_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[15]}]

# Resets
# core_rst_n asserts at any time and is released through its synchronizer, so it has no clock.
# Its assertion reaches the synchronous resets through the synchronizer's asynchronous clear, and
# a reset lasts at least two cycles, so those paths are bounded by two core periods.
set_max_delay [expr {2 * $core_period}] -ignore_clock_latency -from [get_ports core_rst_n]
# op_tready and res_tvalid must fall within the cycle in which core_rst_n falls, ahead of the
# port budget, so that no transfer completes on the edge at which the reset arrives.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n] -to [get_ports {op_tready res_tvalid}]
# core_rst_n has no clock, so it has no hold or removal requirement.
set_false_path -hold -from [get_ports core_rst_n]
# fabric_rst_n may be asserted and released at any time against fabric_clk, so it has no clock. Past
# the synchronizer's bypass, which test_mode = 0 blocks, it reaches only the asynchronous clears of
# the synchronizer's two flops and of the AHB-Lite transfer flag, and the irq gate. This bound keeps
# those paths finite and does not time the release against an edge.
set_max_delay [expr {2 * $fabric_period}] -ignore_clock_latency -from [get_ports fabric_rst_n]
# irq must fall within the cycle in which fabric_rst_n falls.
set_max_delay $fabric_period -ignore_clock_latency -from [get_ports fabric_rst_n] -to [get_ports irq]
# The release has no edge to be held against, so removal is not checked. A first flop that it leaves
# metastable has a cycle to resolve, and the flag is masked while ahb_hreadyout stays low, provided
# that the two see the release within one fabric period, less the recovery and removal windows, of
# each other. func_fixed.sdc bounds that for the fixed tile.
set_false_path -hold -from [get_ports fabric_rst_n]

# Clock domain crossings
# Core to fabric: two-flop synchronizers, and status words held still under a four-phase
# handshake. A bound of one core period keeps each held word well ahead of its request.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# Core to fabric: the clocks are asynchronous, so no hold relation exists between them.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# Fabric to core: two-flop synchronizers, and the configuration held still under a four-phase
# handshake. A bound of one core period keeps each held word well ahead of its request.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# Fabric to core: the clocks are asynchronous, so no hold relation exists between them.
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
