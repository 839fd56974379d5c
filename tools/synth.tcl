# gatesyn script: synthesis of the top at the slow corner, settings from tools.mk
set top $::env(DESIGN)
set out $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

# Libraries
# The first library sets the units (ps, fF), so the standard cells come first, LVT ahead of RVT and SLVT, and the macros last.
read_liberty {*}$::env(SYNTH_LIBS)
read_liberty {*}$::env(SYNTH_MACRO_LIBS)

# Cells
# The weak xp and x1p cells stay out, as in the kit's own flow, since their pins crowd the routing at our utilization.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
set_dont_use {SDF* DHL* DLL* DFFL*}
# The RVT XOR2 and XNOR2 cells have two more arcs in the kit's FF Liberty (a later release) than at SS
# and TT, so the timer cannot link them across corners and leaves hold through them untimed at FF.
# Their LVT and SLVT flavours agree at every corner.
set_dont_use {XOR2x1_ASAP7_75t_R XOR2x2_ASAP7_75t_R XNOR2x1_ASAP7_75t_R XNOR2x2_ASAP7_75t_R}
# DFFHQx4 has no scan twin, and every flop is swapped for SDFHx1 after the floorplan.
set_dont_use {DFFHQx4*}
# Flops stay on the base flavour, as the scan flops that replace them do.
set_dont_use {DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_port_buffer BUFx2_ASAP7_75t_L

# Layout estimate
# Port budgets count from the mean clock arrival at the registers, so the depth of the clock tree neither helps the inputs nor costs the outputs.
set_layout_estimate -figures [list latency 0 leak_price $::env(SYNTH_LEAK_PRICE)]

# Registers
# Registers keep their names and polarity, and equal or constant ones stay, so that each register of the RTL has its flop.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {core_rst_n fabric_rst_n}

# Hierarchy
# Units stay groups of their own in the flat netlist (names begin with their instance path), with logic optimised across the borders.
set_keep_hierarchy -all -across -min_size $::env(SYNTH_KEEP_SIZE)

# Design
read_rtl -top $top {*}$::env(SYNTH_RTL)
read_sdc -read_dir $::env(SIGNOFF_DIR) $::env(SYNTH_SDC)

# Clock gating
# Enables of eight bits or more become ICG cells, which drop the hold multiplexers of wide registers such
# as the k-step records and the prefetch queues. A gate stays open while its registers' synchronous reset
# is asserted, since that reset is part of the enable.
set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 8

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

# Results
write_netlist -flat -paths $out/$top.v
write_netlist $out/$top.hier.v
write_register_record -flat $out/registers.tsv
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage > $out/cells.txt
report_cell_usage -flat > $out/cells_flat.txt
report_checks -group_path_count 20 -format end > $out/endpoints.txt
report_checks -path_count 5 > $out/paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt
