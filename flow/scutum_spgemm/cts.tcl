# Clock tree: memories on the register tree, bounded skew, then setup and hold repair at both corners

source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/3_place.odb
remove_guides
set fast_libs [read_corner FF $macro_masters]
define_scenes $modes [list slow $slow_libs fast $fast_libs]
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# Clock wires are estimated as M5, where the tree's trunks run; the platform's clock figure is that of
# a far more resistive layer
set_wire_rc -clock -layer M5

# One tree for registers, clock gates and memories. Each memory gets a leaf buffer of its own within
# the balanced tree, so it is clocked with the registers that it exchanges data with. Every clock pin,
# the gates' too, is held to 70 ps at the slow corner, under sign-off's 60 ps at the typical one, which
# is about 0.7 times as slow; the builder's own slew aim covers register pins only. The buffers are
# LVT, the design's base flavour, with a strong root for the trunk up the spine. A layout may give
# other cells and another skew limit in a script of its own, which CTS_SETTINGS names.
set_max_transition 70 -clock_path [all_clocks]
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set tree_root BUFx16f_ASAP7_75t_L
set tree_max_skew 30
if {[info exists ::env(CTS_SETTINGS)] && $::env(CTS_SETTINGS) ne ""} {
  source $::env(CTS_SETTINGS)
}
clock_tree_synthesis \
  -buf_list $tree_buffers \
  -root_buf $tree_root \
  -max_skew $tree_max_skew

# Port budgets from the built tree: the SDC now gives each port delay the mean arrival at the registers
estimate_parasitics -placement
set ::clock_tree_built 1
foreach {mode sdc} $modes {
  read_sdc -mode $mode $sdc
}
set_mode [lindex $modes 0]

# Repair of setup and hold at both corners and in both modes
set setup_margin 10
set hold_margin 10
estimate_parasitics -placement
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
check_placement

report_clock_latency -scenes [lindex [scene_names] 0] -digits 1
report_clock_skew -scenes [lindex [scene_names] 0] -digits 1
foreach clock {core_clk fabric_clk} {
  dict for {kind times} [clock_arrivals $clock] {
    if {[lindex $times 0] ne "none"} {
      lassign $times least mean most
      puts [format "Clock tree: %s reaches its %s from %.1f to %.1f ps, mean %.1f ps" $clock $kind $least $most $mean]
    }
  }
}
puts [format "Clock tree: slowest edge at a clock pin %.1f ps, %d of %d pins over 70 ps" {*}[clock_pin_slews 70]]
report_placement "Clock tree" {max min}
report_design_area
write_paths $build_dir/4_cts.paths.txt {max min}

write_db $build_dir/4_cts.odb
write_def $build_dir/4_cts.def
write_verilog -remove_cells {TAPCELL*} $build_dir/4_cts.v
