# Pins: operand stream west, result stream east, the rest south

set core_x0 [um [[[ord::get_db_block] getCoreArea] xMin]]
set core_y0 [um [[[ord::get_db_block] getCoreArea] yMin]]

# Scan ports under their chain's slice of the core, chain n in slice n from the west
set core_chains [dict get $scan_chains core_clk]
set slice [expr {$core_width / [llength $core_chains]}]
foreach n $core_chains {
  set x [expr {$core_x0 + ($n + 0.5) * $slice}]
  place_pin -pin_name "scan_in\[$n\]" -layer M5 -location [list [expr {$x - 1.0}] 0] -force_to_die_boundary
  place_pin -pin_name "scan_out\[$n\]" -layer M5 -location [list [expr {$x + 1.0}] 0] -force_to_die_boundary
}

# Operand stream between the operand bank rows, where the loader sits
set op_low [expr {$core_y0 + $macro_rows_height}]
set op_high [expr {$core_y0 + $core_height - $macro_rows_height}]
set_io_pin_constraint -pin_names [port_names op_*] -region left:$op_low-$op_high

set_io_pin_constraint -pin_names [port_names res_*] -region right:*

# Register port, its clock, reset, interrupt and the fabric chain under the operand region, where the
# register file sits
set south_west [expr {$core_x0 + $op_region_width}]
set_io_pin_constraint -pin_names [concat [port_names ahb_*] irq fabric_clk fabric_rst_n scan_in\[15\] scan_out\[15\]] \
  -region bottom:$core_x0-$south_west

# The core clock, its reset and the scan controls at the foot of the spine between the operand banks
# and the engines. Run banks and engine fences line the rest of the south edge, so the spine is the
# one column where their buffers and the reset synchronizer can stand on the way to the middle.
set spine_east [expr {$core_x0 + $engine_x0}]
set_io_pin_constraint -pin_names {core_clk core_rst_n scan_en test_mode} -region bottom:$south_west-$spine_east

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 2.16
