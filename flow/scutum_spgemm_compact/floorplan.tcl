# Floorplan of the compact derivative: outline, macros, taps, scan flops, pins and power grid

source [file join [file dirname [info script]] setup.tcl]

read_verilog $netlist
link_design $design
read_sdc $sdc_func
source $platform/setRC.tcl

# The reset bypass keeps the two cells of the RTL through every repair, as in the base
set_dont_touch [get_cells {u_core_reset_sync.u_* u_fabric_reset_sync.u_*}]

source [file join [file dirname [info script]] scan.tcl]
set scan_flops [scan_candidates $scan_flop_pattern]

# Cells of the scan-inserted netlist (scan twins in place of plain flops) and macros
set core_margin 2.16
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
foreach inst $scan_flops {
  set plain [$inst getMaster]
  set twin [scan_twin $inst $scan_cell]
  set cell_area [expr {$cell_area + [um [$twin getWidth]] * [um [$twin getHeight]] - [um [$plain getWidth]] * [um [$plain getHeight]]}]
}

# The outline is 90% of the base's die at most. The die is 4u by 3u with u a whole number of rows
# (0.27 um), so we take the largest such u within that area, and the scan-inserted netlist then sets
# the utilization. Above 66% the engines' channels no longer hold their cells at 55%, so the script
# stops rather than build a core that cannot close.
set die_area_goal 60410.0
set utilization_ceiling 0.66
set unit [expr {floor(sqrt($die_area_goal / 12.0) / 0.27) * 0.27}]
set die_width [expr {4 * $unit}]
set die_height [expr {3 * $unit}]
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
set utilization [expr {($cell_area + [macro_area]) / ($core_width * $core_height)}]
puts [format "Floorplan: cells %.0f um2, macros %.0f um2, die %.2f x %.2f um (%.0f um2), core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area [macro_area] $die_width $die_height [expr {$die_width * $die_height}] $core_width $core_height \
  [expr {100 * $utilization}]]
if {$utilization > $utilization_ceiling} {
  error [format "the netlist fills %.1f%% of the compact core" [expr {100 * $utilization}]]
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

source [file join [file dirname [info script]] macros.tcl]

# Taps within the 30 um well-tie rule, rows cut back from the macros
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.08 \
  -halo_width_y 0.54

puts "Scan: [swap_scan_flops $scan_flops $scan_cell $scan_enable] flops swapped for $scan_cell"
puts "Scan: [gate_test_enables $scan_enable] clock gates' test enables moved onto $scan_enable"

source [file join [file dirname [info script]] pins.tcl]
if {[info exists ::env(PINS_FROM)] && $::env(PINS_FROM) ne ""} {
  source [file join [file dirname [info script]] slot_pins.tcl]
}
source [file join [file dirname [info script]] pdn.tcl]

write_db $build_dir/2_floorplan.odb
write_def $build_dir/2_floorplan.def
