# Placement: global placement, scan chains by location, repair and legalisation

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]

read_db $build_dir/2_floorplan.odb
read_sdc $sdc_func
source $platform/setRC.tcl

set_routing_layers -signal M2-M7 -clock M4-M7

# Engine guides: each engine's logic stays in its channel and in a strip of the middle in front of the
# engine, off the neighbours' channels. Fenced, since the placer has no softer guide.
set mouth_depth 20.0
set core_middle [expr {[um [[[ord::get_db_block] getCoreArea] yCenter]]}]
dict for {engine boxes} [engine_boxes] {
  lassign $boxes channel outline
  lassign $channel x0 y0 x1 y1
  lassign $outline outer_x0 - outer_x1
  if {$y0 > $core_middle} {
    set mouth [list $outer_x0 [expr {$y0 - $mouth_depth}] $outer_x1 $y0]
  } else {
    set mouth [list $outer_x0 $y1 $outer_x1 [expr {$y1 + $mouth_depth}]]
  }
  set region [odb::dbRegion_create [ord::get_db_block] engine_$engine]
  $region setRegionType EXCLUSIVE
  foreach box [list $channel $mouth] {
    odb::dbBox_create $region {*}[lmap value $box {dbu $value}]
  }
  dict set groups $engine [odb::dbGroup_create $region engine_$engine]
}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] && [regexp {^g_engine\[(\d+)\]\.u_engine\.} [plain_name $inst] -> engine]} {
    [dict get $groups $engine] addInst $inst
  }
}
dict for {engine group} $groups {
  puts "Engine guide $engine: [llength [$group getInsts]] cells"
}

global_placement -timing_driven -density 0.6

# Chains by location: each clock's flops in slices from the west, equal lengths within a clock
foreach {clock chains} $scan_chains {
  set flops [lsearch -all -inline -exact -index 1 [lmap inst [scan_flops $scan_masters] {list $inst [flop_clock $inst]}] $clock]
  set flops [lmap item $flops {lindex $item 0}]
  foreach chain $chains order [location_chains $flops [llength $chains]] {
    stitch_chain $order "scan_in\[$chain\]" "scan_out\[$chain\]"
    puts "Scan chain $chain: $clock, [llength $order] flops"
  }
}

# Repair leaves the nets of constant ports alone, and the scan enable is constant in both modes: free it
# for the repair, so that its load of every scan flop gets a buffer tree
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
puts "Engine guides: [join_guides] new cells joined"
detailed_placement
check_placement

report_placement Placement
report_design_area

write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
write_verilog -remove_cells {TAPCELL*} $build_dir/3_place.v
