# Placement of the compact derivative: global placement, scan chains by location, timing repair and
# legalisation

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]

read_db $build_dir/2_floorplan.odb
define_scenes $modes [list slow $slow_libs]
source $platform/setRC.tcl

# Placement sees the routing stage's layers and capacity, so that it makes room for wires where global
# routing would be short of tracks: in front of the middle engines, the sorter and the distributor stand
# under the buses to the eastern engines and the packer.
source [file join [file dirname [info script]] routing_layers.tcl]

# Guides: each engine's logic stays in its own channel, and the packer in the column at the east edge.
# Fenced, since the placer has no softer guide. The compact's channels hold their engine at about 50%,
# so unlike the base's guides they have no mouth in the middle strip, which is left to the loader, pair
# generator, multipliers, sorter and distributor. The register block stays out of the east column: with
# it there, global routing overflowed by 270 tracks where it met the packer and the AHB-Lite wires.
set block [ord::get_db_block]
set core_middle [um [[$block getCoreArea] yCenter]]
dict for {engine boxes} [engine_boxes] {
  lassign $boxes channel outline
  set region [odb::dbRegion_create $block engine_$engine]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}[lmap value $channel {dbu $value}]
  dict set groups $engine [odb::dbGroup_create $region engine_$engine]
}

set core_box [$block getCoreArea]
set column_west [tcl::mathfunc::max {*}[lmap inst [block_insts fakeram*] {[$inst getBBox] xMax}]]
set region [odb::dbRegion_create $block east_column]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $column_west [$core_box yMin] [$core_box xMax] [$core_box yMax]
set east_group [odb::dbGroup_create $region east_column]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set name [plain_name $inst]
  if {[regexp {^g_engine\[(\d+)\]\.u_engine\.} $name -> engine]} {
    [dict get $groups $engine] addInst $inst
  } elseif {[string match u_packer.* $name]} {
    $east_group addInst $inst
  }
}
dict for {engine group} $groups {
  puts "Engine guide $engine: [llength [$group getInsts]] cells"
}
puts "East column guide: [llength [$east_group getInsts]] cells"

global_placement -timing_driven -routability_driven -density 0.6

# Chains by location: each clock's flops in slices from the west, equal lengths within a clock, and
# the scan ports moved under each chain's ends
foreach {clock chains} $scan_chains {
  set flops [lsearch -all -inline -exact -index 1 [lmap inst [scan_flops $scan_masters] {list $inst [flop_clock $inst]}] $clock]
  set flops [lmap item $flops {lindex $item 0}]
  foreach chain $chains order [location_chains $flops [llength $chains]] {
    stitch_chain $order "scan_in\[$chain\]" "scan_out\[$chain\]"
    place_scan_ports $order "scan_in\[$chain\]" "scan_out\[$chain\]" M5
    puts "Scan chain $chain: $clock, [llength $order] flops"
  }
}
if {[info exists ::env(PINS_FROM)] && $::env(PINS_FROM) ne ""} {
  source [file join [file dirname [info script]] slot_pins.tcl]
}

# Core reset synchronizer at the head of the spine between the operand banks and the engines: the
# raw reset comes up the spine from its pin, and from there the synchronized reset has the shortest
# way to both stream ports and to the middle strip, where its tree starts
set operand_east [tcl::mathfunc::max {*}[lmap inst [block_insts fakeram7_256x32] {um [[$inst getBBox] xMax]}]]
set engine_west [tcl::mathfunc::min {*}[lmap inst [block_insts fakeram_256x64] {um [[$inst getBBox] xMin]}]]
set south_engine_top 0.0
foreach inst [block_insts fakeram_256x64] {
  if {[um [[$inst getBBox] yMin]] < $core_middle} {
    set south_engine_top [expr {max($south_engine_top, [um [[$inst getBBox] yMax]])}]
  }
}
set reset_sync [synchronizer_cells u_core_reset_sync core_rst_n]
move_cells $reset_sync [expr {($operand_east + $engine_west) / 2}] [expr {$south_engine_top + 1.0}]
puts "Reset synchronizer: [llength $reset_sync] cells at the head of the spine"

# A buffer at every port that switches, beside its pin; the stitched scan outputs get theirs too. The
# reset ports feed the kept bypass cells directly, and a kept load leaves a port unbuffered, so the
# bypass is let go for this step alone.
set reset_bypass [get_cells {u_core_reset_sync.u_* u_fabric_reset_sync.u_*}]
unset_dont_touch $reset_bypass
buffer_ports
set_dont_touch $reset_bypass

# Global placement leaves some cells over the macros, which legalisation moves by up to 60 um. We
# legalise before repair, so that repair times the cells where they will stay.
regroup_by_location
detailed_placement

# Repair: limits first, then setup in both modes. The scan enable is constant in both modes, and
# repair_design buffers it only when told to, so that its load of every scan flop gets a tree. The
# setup margin leaves room for the clock tree's skew and for routed wires.
set setup_margin 15
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup -setup_margin $setup_margin
lassign [regroup_by_location] joined left
puts "Engine guides: $joined cells joined, $left left"
detailed_placement
check_placement

report_placement Placement
report_design_area
write_paths $build_dir/3_place.paths.txt max

write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
write_verilog -remove_cells {TAPCELL*} $build_dir/3_place.v
