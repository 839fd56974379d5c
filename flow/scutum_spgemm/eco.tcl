# Timing ECO round on a routed database, at the period that CORE_PERIOD sets

source [file join [file dirname [info script]] setup.tcl]

set from_dir $::env(ECO_FROM)
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set hold_options [expr {[info exists ::env(ECO_HOLD_OPTIONS)] ? $::env(ECO_HOLD_OPTIONS) : ""}]
file mkdir $build_dir

read_db $from_dir/5_route.odb
set fast_libs [read_corner FF $macro_masters]
set ::clock_tree_built 1
define_scenes $modes [list slow $slow_libs fast $fast_libs]
source $platform/setRC.tcl
source [file join [file dirname [info script]] routing_layers.tcl]
read_spef $from_dir/5_route.spef
report_placement "ECO, before" {max min}

# Cells as they stand: master, origin, orientation and placement status, fillers aside
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  if {![is_filler $inst]} {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
}
puts "ECO: [dict size $before] cells at the start, fillers aside"

# Frozen clock tree
# The tree's buffers and clock gates, its nets and every register and memory on them stay as built:
# the repair sizes and buffers data paths only.
set clock_nets 0
set tree_cells [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    set_dont_touch [get_nets [$net getName]]
    incr clock_nets
    foreach iterm [$net getITerms] {
      dict set tree_cells [[$iterm getInst] getName] 1
    }
  }
}
foreach name [dict keys $tree_cells] {
  set_dont_touch [get_cells $name]
}
puts "ECO: $clock_nets clock nets and [dict size $tree_cells] cells on them kept"

# Repair
# Only sizes, threshold voltages, buffers, cloned gates and swapped pins change, so that the logic stays
# the base's. Buffers are never taken out, and the finish that would move clock arrivals is left out.
remove_fillers
global_route -start_incremental

# The round's own fixes, written from the paths read before it, go ahead of the repair. They name the
# cells that they move on purpose (eco_moved), which legalization keeps near their new places, and the
# nets whose pins they change (eco_nets), which are routed again.
set eco_moved {}
set eco_nets {}
if {[info exists ::env(ECO_FIXES)] && $::env(ECO_FIXES) ne ""} {
  source $::env(ECO_FIXES)
}

repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -skip_last_gasp \
  -sequence {size vt_swap buffer swap clone}
repair_timing -hold -hold_margin $hold_margin {*}$hold_options

# Legalize the new cells and those resized to another footprint, with every other cell locked in its
# place of the base. The repair may have moved some of those to make room, so they go back first, to the
# origin that they had: a flipped cell's origin is not its lower left corner.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr changed
    continue
  }
  lassign [dict get $before $name] master x y orient
  if {[regsub {_ASAP7_75t_(L|R|SL)$} $master ""] ne [regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] ""]
      || $name in $eco_moved} {
    $inst setPlacementStatus PLACED
    incr changed
  } else {
    if {[list {*}[$inst getOrigin] [$inst getOrient]] ne [list $x $y $orient]} {
      $inst setPlacementStatus PLACED
      $inst setOrient $orient
      $inst setOrigin $x $y
    }
    $inst setPlacementStatus LOCKED
  }
}
puts "ECO: $changed cells new or resized to another footprint"
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    $inst setPlacementStatus [lindex [dict get $before $name] 4]
  }
}
check_placement

# New wires for every net of a cell that is new, moved or given another footprint. A change of
# threshold voltage keeps the footprint and its pins, so its wires stay.
set added 0
set moved 0
set resized 0
set touched [dict create]
foreach inst [$block getInsts] {
  if {[is_filler $inst]} {
    continue
  }
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $before $name]} {
    incr added
    set rewire 1
  } else {
    lassign [dict get $before $name] old_master x y orient
    set rewire 0
    if {[list {*}[$inst getOrigin] [$inst getOrient]] ne [list $x $y $orient]} {
      incr moved
      set rewire 1
    }
    if {$old_master ne $master} {
      incr resized
      if {[regsub {_ASAP7_75t_(L|R|SL)$} $old_master ""] ne [regsub {_ASAP7_75t_(L|R|SL)$} $master ""]} {
        set rewire 1
      }
    }
  }
  if {$rewire} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}
foreach name $eco_nets {
  set net [$block findNet $name]
  dict set touched $name $net
}
set removed 0
dict for {name figures} $before {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: $added cells added, $moved moved, $resized resized, $removed removed, of [dict size $before]"
puts "ECO: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $build_dir/5_1_groute.congestion.rpt

# Detailed routing of the new wires, as in the base
detailed_route \
  -output_drc $build_dir/5_route.drc.rpt \
  -bottom_routing_layer M2 \
  -top_routing_layer M7 \
  -verbose 1
set antennas [check_antennas -report_file $build_dir/5_route.antenna.rpt]
if {$antennas > 0} {
  repair_antennas -jumper_only
  detailed_route -output_drc $build_dir/5_route.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  set antennas [check_antennas -report_file $build_dir/5_route.antenna.rpt]
}
puts "ECO: $antennas nets break the antenna rules"

filler_placement [concat {*}[lmap vt $vts {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
global_connect
check_placement

set violations 0
set report [open $build_dir/5_route.drc.rpt]
while {[gets $report line] >= 0} {
  if {[string match "violation type*" [string trim $line]]} {
    incr violations
  }
}
close $report
puts "ECO: $violations violations of the router's rules"

write_db $build_dir/5_route.odb
write_def $build_dir/5_route.def
write_verilog -remove_cells {TAPCELL* FILLER*} $build_dir/5_route.v

# Timing on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/5_route.spef
read_spef $build_dir/5_route.spef
report_placement ECO {max min}
report_design_area
write_paths $build_dir/5_route.paths.txt {max min}
