# Functional ECO on a routed database: the patched cones from the edits file, at the period that
# CORE_PERIOD sets

source [file join [file dirname [file dirname [file normalize [info script]]]] scutum_spgemm setup.tcl]

set from_dir $::env(ECO_FROM)
set hold_options [expr {[info exists ::env(PATCH_HOLD_OPTIONS)] ? $::env(PATCH_HOLD_OPTIONS) : ""}]
file mkdir $build_dir

read_db $from_dir/5_route.odb
set fast_libs [read_corner FF $macro_masters]
set ::clock_tree_built 1
define_scenes $modes [list slow $slow_libs fast $fast_libs]
source $platform/setRC.tcl
source $flow_dir/scutum_spgemm/routing_layers.tcl
read_spef $from_dir/5_route.spef
report_placement "Patch, before" {max min}

# Cells as they stand, fillers aside
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  if {![is_filler $inst]} {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
}
puts "Patch: [dict size $before] cells at the start, fillers aside"

# Clock tree, whose registers take the edits before the tree is frozen for the repair. The timing
# rounds left the tree's cells and nets marked untouchable in the database.
set clock_nets {}
set tree_cells [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets [$net getName]
    $net setDoNotTouch 0
    foreach iterm [$net getITerms] {
      dict set tree_cells [[$iterm getInst] getName] 1
      [$iterm getInst] setDoNotTouch 0
    }
  }
}

remove_fillers
global_route -start_incremental

# Patched cones
# The edits create each copied cell and its nets, and move every changed register input onto its cone;
# eco_endpoints keeps each input with the net that it left.
source $::env(PATCH_EDITS)
foreach pair $eco_endpoints {
  lassign $pair iterm old_net
  puts "Patch: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moved from [$old_net getName] to [[$iterm getNet] getName]"
}

# Cells that no longer drive anything
# We walk back from the nets that the registers left. A register, memory, clock cell or port stops
# the walk, as does a net that still has a load.
proc drives_nothing {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      if {[llength [net_loads $net]] || [llength [$net getBTerms]]} {
        return 0
      }
    }
  }
  return 1
}

set touched_names {}
set removed {}
set nets [lmap pair $eco_endpoints {[lindex $pair 1] getName}]
while {[llength $nets]} {
  set net [$block findNet [lindex $nets 0]]
  set nets [lrange $nets 1 end]
  if {$net eq "NULL"} {
    continue
  }
  lappend touched_names [$net getName]
  if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || [llength [net_loads $net]] || [llength [$net getBTerms]]} {
    continue
  }
  set driver [net_driver $net]
  if {$driver ne ""} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC|TAP)} [$master getName]]
        || [dict exists $tree_cells [$inst getName]] || ![drives_nothing $inst]} {
      continue
    }
    foreach iterm [input_iterms $inst] {
      if {[$iterm getNet] ne "NULL"} {
        lappend nets [[$iterm getNet] getName]
      }
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial] && [$iterm isOutputSignal]} {
        lappend nets [[$iterm getNet] getName]
      }
    }
    lappend removed [list [$inst getName] [$master getName]]
    puts "Patch: removed [$inst getName] ([$master getName]), which drove only [$net getName]"
    odb::dbInst_destroy $inst
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# Frozen clock tree
foreach name $clock_nets {
  set_dont_touch [get_nets $name]
}
foreach name [dict keys $tree_cells] {
  set_dont_touch [get_cells $name]
}

# New cells by their loads
# Each cell goes to the middle of the cells that it drives, the endpoint's cells first, so that a cell
# deep in a cone is placed after its loads. One without placed loads goes to its inputs' drivers.
foreach inst [lreverse $eco_cells] {
  set points {}
  foreach side {output input} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || ($side eq "output") != [$iterm isOutputSignal]} {
        continue
      }
      foreach other [$net getITerms] {
        set owner [$other getInst]
        if {$owner ne $inst && [$owner isPlaced] && ($side eq "input") == [$other isOutputSignal]} {
          lappend points [inst_center $owner]
        }
      }
    }
    if {[llength $points]} {
      break
    }
  }
  if {[llength $points] == 0} {
    error "no placed cell is connected to [$inst getName]"
  }
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  puts [format "Patch: added %s (%s) by its loads at %.2f %.2f um" [$inst getName] [[$inst getMaster] getName] $x $y]
}

# Legalization of the new cells alone, every other cell locked in its place
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    $inst setPlacementStatus [lindex [dict get $before $name] 4]
  }
}
check_placement

# Timing repair only where the patch needs it: the layout met both margins before it, so any miss now
# is on a path that the patch changed
proc worst_slack_of {side} {
  set worst 1e30
  foreach {scene clock slack} [clock_slacks $side] {
    if {$slack ne "none"} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

foreach pair $eco_endpoints {
  set iterm [lindex $pair 0]
  set pin [get_pins -of_objects [get_cells [string map {[ \\[ ] \\]} [[$iterm getInst] getName]]] \
    -filter "name == [[$iterm getMTerm] getName]"]
  foreach side {max min} {
    set paths [find_timing_paths -to $pin -path_delay $side -group_path_count 1]
    set slack [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
    puts "Patch: [dict get {max setup min hold} $side] slack at [get_full_name $pin] $slack ps"
  }
}
set setup_worst [worst_slack_of max]
set hold_worst [worst_slack_of min]
puts [format "Patch: worst setup slack %.1f ps, worst hold slack %.1f ps after the edits" $setup_worst $hold_worst]
if {$setup_worst < 0} {
  repair_timing -setup -setup_margin 0 -skip_buffer_removal -skip_last_gasp -sequence {size vt_swap buffer swap}
}
if {$hold_worst < 0} {
  repair_timing -hold -hold_margin 0 {*}$hold_options
}
if {$setup_worst < 0 || $hold_worst < 0} {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      $inst setPlacementStatus [lindex [dict get $before $name] 4]
    }
  }
  check_placement
} else {
  puts "Patch: no timing repair, since no endpoint misses"
}

# New wires for every net of a cell that is new, moved or given another footprint, for the nets that
# the registers left, and for the inputs of removed cells
set added 0
set moved 0
set resized 0
set touched [dict create]
foreach name $touched_names {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set touched $name $net
  }
}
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
      puts "Patch: moved $name"
    }
    if {$old_master ne $master} {
      incr resized
      puts "Patch: resized $name from $old_master to $master"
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
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "Patch: $added cells added, [llength $removed] removed, $moved moved, $resized resized, of [dict size $before]"
puts "Patch: [dict size $touched] nets to route again: [lsort [dict keys $touched]]"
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
puts "Patch: $antennas nets break the antenna rules"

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
puts "Patch: $violations violations of the router's rules"

write_db $build_dir/5_route.odb
write_def $build_dir/5_route.def
write_verilog -remove_cells {TAPCELL* FILLER*} $build_dir/5_route.v

# Timing on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/5_route.spef
read_spef $build_dir/5_route.spef
report_placement Patch {max min}
report_design_area
write_paths $build_dir/5_route.paths.txt {max min}
