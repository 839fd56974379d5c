# Pins: operand stream west between the operand stacks, result stream east, the rest south

set core_x0 [um [[[ord::get_db_block] getCoreArea] xMin]]
set core_y0 [um [[[ord::get_db_block] getCoreArea] yMin]]
set core_x1 [expr {$core_x0 + $core_width}]

# Scan ports under their chain's slice of the core, chain n in slice n from the west
set core_chains [dict get $scan_chains core_clk]
set slice [expr {$core_width / [llength $core_chains]}]
foreach n $core_chains {
  set x [expr {$core_x0 + ($n + 0.5) * $slice}]
  place_pin -pin_name "scan_in\[$n\]" -layer M5 -location [list [expr {$x - 1.0}] 0] -force_to_die_boundary
  place_pin -pin_name "scan_out\[$n\]" -layer M5 -location [list [expr {$x + 1.0}] 0] -force_to_die_boundary
}

# Operand stream on the west edge between the operand stacks, where the loader sits. Only
# M4 and M6 run east to west among the signal layers.
# The inner banks stand a few rows further in than two macro rows, where their pins meet the tracks.
set core_middle [expr {$core_y0 + $core_height / 2}]
set op_low $core_y0
set op_high [expr {$core_y0 + $core_height}]
foreach inst [block_insts fakeram7_256x32] {
  set box [$inst getBBox]
  if {[um [$box yMax]] < $core_middle} {
    set op_low [expr {max($op_low, [um [$box yMax]])}]
  } else {
    set op_high [expr {min($op_high, [um [$box yMin]])}]
  }
}
set_io_pin_constraint -pin_names [port_names op_*] -region left:$op_low-$op_high

set_io_pin_constraint -pin_names [port_names res_*] -region right:*

# Register port, its clock, reset, interrupt and the fabric chain under the operand region, where the
# register file sits in the south operand channels, as in the base
set south_west [expr {$core_x0 + $op_region_width}]
set_io_pin_constraint -pin_names [concat [port_names ahb_*] irq fabric_clk fabric_rst_n scan_in\[15\] scan_out\[15\]] \
  -region bottom:$core_x0-$south_west

# The core clock, its reset and the scan controls at the foot of the spine between the operand banks
# and the engines, the one column free of macros from the south edge to the middle strip
set spine_east [expr {$core_x0 + $engine_x0}]
set_io_pin_constraint -pin_names {core_clk core_rst_n scan_en test_mode} -region bottom:$south_west-$spine_east

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 2.16
