# Floorplan: outline, macros, taps, scan flops, pins and power grid

source [file join [file dirname [info script]] setup.tcl]

read_verilog $netlist
link_design $design
read_sdc $sdc_func
source $platform/setRC.tcl

# The reset bypass keeps the two cells of the RTL through every repair, so that test_mode = 0 cuts
# each reset port off at one gate in functional mode
set_dont_touch [get_cells {u_core_reset_sync.u_* u_fabric_reset_sync.u_*}]

source [file join [file dirname [info script]] scan.tcl]
set scan_flops [scan_candidates $scan_flop_pattern]

# Outline from the scan-inserted netlist: cells (scan twins in place of plain flops) and macros at 58%
# of the core, a 4:3 die whose sides are whole multiples of the row height and the site width. The
# outline is frozen: at RTL freeze the scan-inserted netlist had 16,306 um2 of cells and 21,067 um2 of
# macros, which gave a die of 299.16 x 224.37 um, and the die keeps that width from then on.
set utilization 0.58
set core_margin 2.16
set frozen_die_width 299.16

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
set core_target [expr {($cell_area + [macro_area]) / $utilization}]

# The die is 4u by 3u, with u a whole number of rows (0.27 um) so that both sides fall on the grids,
# and (4u - 2 margin)(3u - 2 margin) is the core's area
if {$frozen_die_width ne ""} {
  set unit [expr {$frozen_die_width / 4.0}]
} else {
  set unit [expr {(14 * $core_margin + sqrt(4 * $core_margin ** 2 + 48 * $core_target)) / 24}]
  set unit [expr {ceil($unit / 0.27) * 0.27}]
}
set die_width [expr {4 * $unit}]
set die_height [expr {3 * $unit}]
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
puts [format "Floorplan: cells %.0f um2, macros %.0f um2, die %.2f x %.2f um, core %.2f x %.2f um" \
  $cell_area [macro_area] $die_width $die_height $core_width $core_height]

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
source [file join [file dirname [info script]] pdn.tcl]

write_db $build_dir/2_floorplan.odb
write_def $build_dir/2_floorplan.def
