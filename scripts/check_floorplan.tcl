# Holds a placed layout and the flow's settings to the floorplan and scan targets

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x32 fakeram_256x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set failures 0

proc result {ok item detail} {
  puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
  if {!$ok} {
    incr ::failures
  }
}

proc um {value} {
  expr {double($value) / $::unit}
}

proc box {object} {
  set b [expr {[string match *Rect* $object] ? $object : [$object getBBox]}]
  list [um [$b xMin]] [um [$b yMin]] [um [$b xMax]] [um [$b yMax]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc name {object} {
  string map {\\ ""} [$object getName]
}

# Targets
set aspect_target [expr {4.0 / 3.0}]
set utilization_target 58.0
set utilization_ceiling 72.0
set halo_x 1.0
set halo_y 0.5
set pin_channel 5.0
set engine_channel_least 28.0
set channel_utilization_limit 55.0
set chain_count 16
set chain_clocks {core_clk {0 14} fabric_clk {15 15}}
set chain_spread 0.02
set signal_top_layer M7
set pin_sides {
  op_* left
  res_* right
  ahb_* bottom
  irq bottom
  core_clk bottom
  fabric_clk bottom
  core_rst_n bottom
  fabric_rst_n bottom
  scan_* bottom
  test_mode bottom
}
set orientations {R0 MY}
set die_area_limit ""
set region_density_limit ""
set pin_pitch_tracks ""

# A layout with targets of its own, such as the compact derivative, sets them in a file
if {[info exists ::env(FLOORPLAN_TARGETS)] && $::env(FLOORPLAN_TARGETS) ne ""} {
  source $::env(FLOORPLAN_TARGETS)
}

# Outline and utilization
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
result [expr {abs($aspect / $aspect_target - 1) < 0.002}] outline \
  [format "die %.2f x %.2f um, aspect %.4f" [um [$die dx]] [um [$die dy]] $aspect]
if {$die_area_limit ne ""} {
  set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
  result [expr {$die_area <= $die_area_limit}] die_area [format "%.1f um2, at most %.0f" $die_area $die_area_limit]
}

set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
result [expr {$utilization >= $utilization_target - 0.5 && $utilization <= $utilization_ceiling}] utilization \
  [format "%.1f%% of %.0f um2 (cells %.0f, macros %.0f)" $utilization $core_area $cell_area $macro_area]

set unplaced [llength [lsearch -all -inline -not [lmap inst $cells {$inst isPlaced}] 1]]
result [expr {$unplaced == 0}] placed "$unplaced cells unplaced"

# Macros: count, orientation, a free channel on the pin edge, and the keep-out around each
set operand_banks [lsearch -all -inline -index 0 -regexp [lmap inst $macros {list [name $inst] $inst}] {^g_set\[\d+\]\.g_[ab]_bank}]
set run_banks [lsearch -all -inline -index 0 -regexp [lmap inst $macros {list [name $inst] $inst}] {^g_engine\[\d+\]\.u_engine\.g_bank}]
result [expr {[llength $operand_banks] == 12 && [llength $run_banks] == 24 && [llength $macros] == 36}] macro_count \
  "[llength $operand_banks] operand banks, [llength $run_banks] run banks, [llength $macros] macros"

set core_box [box $core]
set turned 0
set facing_macro 0
foreach inst $macros {
  set orientation [$inst getOrient]
  set b [box $inst]
  lassign $b x0 y0 x1 y1
  if {$orientation ni $orientations} {
    puts "     [name $inst] is $orientation"
    incr turned
    continue
  }
  # Pins on the left edge in R0 and MX, on the right edge in MY and R180
  set facing [expr {$orientation in {R0 MX} ? [list [expr {$x0 - $pin_channel}] $y0 $x0 $y1] : [list $x1 $y0 [expr {$x1 + $pin_channel}] $y1]}]
  set blocked [expr {![overlaps $facing $core_box] || [lindex $facing 0] < [lindex $core_box 0] || [lindex $facing 2] > [lindex $core_box 2]}]
  foreach other $macros {
    if {$other ne $inst && [overlaps $facing [box $other]]} {
      set blocked 1
    }
  }
  if {$blocked} {
    puts "     [name $inst] has no free channel beside its pins"
    incr facing_macro
  }
}
result [expr {$turned == 0}] macro_orientation "$turned macros outside [join $orientations {, }]"
result [expr {$facing_macro == 0}] macro_pins "$facing_macro upright macros without a free channel beside their pins"

set macro_boxes [lmap inst $macros {
  lassign [box $inst] x0 y0 x1 y1
  list [expr {$x0 - $halo_x}] [expr {$y0 - $halo_y}] [expr {$x1 + $halo_x}] [expr {$y1 + $halo_y}]
}]
set intruders 0
foreach inst $cells {
  if {![$inst isPlaced]} {
    continue
  }
  set b [box $inst]
  foreach halo $macro_boxes {
    if {[overlaps $b $halo]} {
      if {$intruders < 5} {
        puts "     [name $inst] inside a macro keep-out"
      }
      incr intruders
      break
    }
  }
}
result [expr {$intruders == 0}] keep_out "$intruders cells within $halo_x x $halo_y um of a macro"

# Engines: region 0 banks west of the channel, region 1 banks east, each channel wide enough and not overfull
set west {}
set east {}
foreach item $run_banks {
  lassign $item bank_name inst
  regexp {g_engine\[(\d+)\]\.u_engine\.g_bank\[(\d+)\]} $bank_name -> engine bank
  dict lappend [expr {$bank < 2 ? "west" : "east"}] $engine [box $inst]
}
set centers {}
foreach inst $cells {
  if {[$inst isPlaced]} {
    lassign [box $inst] x0 y0 x1 y1
    lappend centers [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] [expr {($x1 - $x0) * ($y1 - $y0)}]]
  }
}
foreach engine [lsort -integer -unique [concat [dict keys $west] [dict keys $east]]] {
  if {![dict exists $west $engine] || ![dict exists $east $engine]} {
    result 0 engine_channel "engine $engine lacks the banks on one side of its channel"
    continue
  }
  set x0 [tcl::mathfunc::max {*}[lmap b [dict get $west $engine] {lindex $b 2}]]
  set x1 [tcl::mathfunc::min {*}[lmap b [dict get $east $engine] {lindex $b 0}]]
  set banks [concat [dict get $west $engine] [dict get $east $engine]]
  set y0 [tcl::mathfunc::min {*}[lmap b $banks {lindex $b 1}]]
  set y1 [tcl::mathfunc::max {*}[lmap b $banks {lindex $b 3}]]
  set used 0.0
  foreach center $centers {
    lassign $center cx cy area
    if {$cx >= $x0 && $cx < $x1 && $cy >= $y0 && $cy < $y1} {
      set used [expr {$used + $area}]
    }
  }
  set width [expr {$x1 - $x0}]
  set share [expr {$width > 0 ? 100.0 * $used / ($width * ($y1 - $y0)) : 100.0}]
  result [expr {$width >= $engine_channel_least && $share <= $channel_utilization_limit}] engine_channel \
    [format "engine %s: channel %.1f um wide, %.1f%% placed" $engine $width $share]
}

# Placed density of the middle strip, between the macro rows from the west edge to the east column, and
# of the east column beyond the last macro
if {$region_density_limit ne ""} {
  lassign $core_box cx0 cy0 cx1 cy1
  set middle_y [expr {($cy0 + $cy1) / 2}]
  set strip_y0 $cy0
  set strip_y1 $cy1
  set column_x0 $cx0
  foreach inst $macros {
    lassign [box $inst] x0 y0 x1 y1
    if {$y1 <= $middle_y} {
      set strip_y0 [expr {max($strip_y0, $y1)}]
    } else {
      set strip_y1 [expr {min($strip_y1, $y0)}]
    }
    set column_x0 [expr {max($column_x0, $x1)}]
  }
  foreach {region bounds} [list middle_strip [list $cx0 $strip_y0 $column_x0 $strip_y1] east_column [list $column_x0 $cy0 $cx1 $cy1]] {
    lassign $bounds x0 y0 x1 y1
    set used 0.0
    foreach center $centers {
      lassign $center cx cy area
      if {$cx >= $x0 && $cx < $x1 && $cy >= $y0 && $cy < $y1} {
        set used [expr {$used + $area}]
      }
    }
    set region_area [expr {($x1 - $x0) * ($y1 - $y0)}]
    set share [expr {$region_area > 0 ? 100.0 * $used / $region_area : 100.0}]
    result [expr {$region_area > 0 && $share <= $region_density_limit}] region_density \
      [format "%s %.1f x %.1f um, %.1f%% placed" $region [expr {$x1 - $x0}] [expr {$y1 - $y0}] $share]
  }
}

# Pins on their edges
set misplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set port [$bterm getName]
  set side ""
  foreach {pattern edge} $pin_sides {
    if {[string match $pattern $port]} {
      set side $edge
      break
    }
  }
  set pins [$bterm getBPins]
  if {$side eq "" || [llength $pins] == 0} {
    result 0 pin_side "$port has no side or no pin"
    incr misplaced
    continue
  }
  lassign [box [lindex $pins 0]] x0 y0 x1 y1
  lassign [box $die] dx0 dy0 dx1 dy1
  set on [dict get [dict create left [expr {$x0 <= $dx0}] right [expr {$x1 >= $dx1}] \
    bottom [expr {$y0 <= $dy0}] top [expr {$y1 >= $dy1}]] $side]
  if {!$on} {
    if {$misplaced < 5} {
      puts "     $port is not on the $side edge"
    }
    incr misplaced
  }
}
result [expr {$misplaced == 0}] pin_side "$misplaced ports off their edge"

# Pin spacing: pins on one layer along one edge stand at least the given number of that layer's tracks
# apart, and the operand pins lie between the macros at the west edge
if {$pin_pitch_tracks ne ""} {
  set tech [[ord::get_db] getTech]
  set edge_pins {}
  lassign [box $die] dx0 dy0 dx1 dy1
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pin [$bterm getBPins] {
      foreach shape [$pin getBoxes] {
        set layer [$shape getTechLayer]
        lassign [lmap value [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] {um $value}] x0 y0 x1 y1
        if {$x0 <= $dx0 || $x1 >= $dx1} {
          set edge [expr {$x0 <= $dx0 ? "left" : "right"}]
          set position [expr {($y0 + $y1) / 2}]
        } else {
          set edge [expr {$y0 <= $dy0 ? "bottom" : "top"}]
          set position [expr {($x0 + $x1) / 2}]
        }
        dict lappend edge_pins "$edge [$layer getName]" [list $position [$bterm getName]]
      }
    }
  }
  set crowded 0
  dict for {key pins} $edge_pins {
    set layer [$tech findLayer [lindex $key 1]]
    set least [expr {$pin_pitch_tracks * [um [$layer getPitch]] - 0.001}]
    set pins [lsort -real -index 0 $pins]
    for {set i 1} {$i < [llength $pins]} {incr i} {
      if {[lindex $pins $i 0] - [lindex $pins [expr {$i - 1}] 0] < $least} {
        if {$crowded < 5} {
          puts "     [lindex $pins $i 1] is closer than $pin_pitch_tracks tracks to [lindex $pins [expr {$i - 1}] 1]"
        }
        incr crowded
      }
    }
  }
  result [expr {$crowded == 0}] pin_spacing "$crowded pins closer than $pin_pitch_tracks tracks to the one before"

  set beside_macro 0
  set op_pins 0
  foreach bterm [$block getBTerms] {
    if {![string match op_* [$bterm getName]]} {
      continue
    }
    incr op_pins
    foreach pin [$bterm getBPins] {
      lassign [box $pin] - y0 - y1
      foreach inst $macros {
        lassign [box $inst] mx0 my0 mx1 my1
        if {$mx0 <= [lindex $core_box 0] + 1.0 && $y1 > $my0 && $y0 < $my1} {
          incr beside_macro
        }
      }
    }
  }
  result [expr {$op_pins > 0 && $beside_macro == 0}] op_pins "$beside_macro of $op_pins operand pins beside a macro at the west edge"
}

# Routing layers: the flow's settings and the pins stay at or under the top signal layer
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $signal_top_layer] getRoutingLevel]
foreach file [glob $::env(FLOW_SETTINGS)/*.tcl] {
  set text [read [set channel [open $file]]]
  close $channel
  foreach {-> low high} [regexp -all -inline {set_routing_layers[^\n]*-signal\s+(M\d)-(M\d)} $text] {
    result [expr {[[$tech findLayer $high] getRoutingLevel] <= $top_level}] routing_layers \
      "[file tail $file]: signals on $low to $high"
  }
}
set high_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
        incr high_pins
      }
    }
  }
}
result [expr {$high_pins == 0}] pin_layers "$high_pins pins above $signal_top_layer"

# Scan chains
set clock_roots {}

# Clock ports behind gates, buffers and inverters, kept by net
proc clock_root {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set key [$net getName]
  if {![dict exists $::clock_roots $key]} {
    dict set ::clock_roots $key [trace_clock $net]
  }
  dict get $::clock_roots $key
}

proc trace_clock {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV|CKBUF)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# A synchronizer's first stage: data from a flop of the other clock within three cells, no path from
# its own output back to its input, and within three cells after it a single flop, of its own clock
proc is_flop {inst} {
  expr {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc first_stage {inst} {
  set own [clock_root [$inst findITerm CLK]]
  set crossing 0
  set nets [list [[$inst findITerm D] getNet]]
  for {set level 0} {$level < 4 && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      set driver [driver_of $net]
      if {$driver eq ""} {
        continue
      }
      set source [$driver getInst]
      if {$source eq $inst} {
        return 0
      } elseif {[is_flop $source]} {
        set clock [clock_root [$source findITerm CLK]]
        set crossing [expr {$crossing || ($clock ne "" && $clock ne $own)}]
      } elseif {![[$source getMaster] isBlock]} {
        foreach iterm [$source getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend next [$iterm getNet]
          }
        }
      }
    }
    set nets $next
  }
  if {!$crossing} {
    return 0
  }
  set ends {}
  set nets [list [[$inst findITerm QN] getNet]]
  for {set level 0} {$level < 4 && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      if {[llength [$net getBTerms]]} {
        lappend ends port
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} {
          continue
        }
        set load [$iterm getInst]
        if {[is_flop $load]} {
          lappend ends $load
        } elseif {[[$load getMaster] isBlock]} {
          lappend ends macro
        } else {
          foreach out [$load getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  set ends [lsort -unique $ends]
  expr {[llength $ends] == 1 && $ends ni {port macro} && [clock_root [[lindex $ends 0] findITerm CLK]] eq $own}
}

# Scan loads reached from a net through buffers: SI pins and output ports
proc scan_successors {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found port [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found flop $inst
      } elseif {[regexp {^(BUF|INV|HB|CKINV|CKBUF)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

set scan_flops [lsearch -all -inline -index 0 -glob [lmap inst $cells {list [[$inst getMaster] getName] $inst}] SDFH*]
set on_chain {}
set lengths {}
set chains_ok 1
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set clock ""
  dict for {name range} $chain_clocks {
    if {$chain >= [lindex $range 0] && $chain <= [lindex $range 1]} {
      set clock $name
    }
  }
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    result 0 scan_chain "chain $chain has no scan_in port"
    set chains_ok 0
    continue
  }
  set next [scan_successors [$port getNet]]
  set length 0
  set problem ""
  set last ""
  while {$problem eq ""} {
    if {[llength $next] != 2} {
      set problem "a net feeds [expr {[llength $next] / 2}] scan loads after $length flops"
      break
    }
    lassign $next kind object
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$chain\]"} {
        set problem "ends on $object"
      }
      break
    }
    if {[dict exists $on_chain $object]} {
      set problem "meets [name $object] a second time"
      break
    }
    dict set on_chain $object $chain
    set flop_clock [clock_root [$object findITerm CLK]]
    if {$flop_clock ne $clock} {
      set problem "[name $object] is on $flop_clock, not $clock"
      break
    }
    set last $object
    incr length
    set next [scan_successors [[$object findITerm QN] getNet]]
  }
  if {$problem eq "" && $last ne "" && [first_stage $last]} {
    set problem "ends on a synchronizer first stage, [name $last]"
  }
  if {$problem ne ""} {
    result 0 scan_chain "chain $chain: $problem"
    set chains_ok 0
  }
  dict lappend lengths $clock $length
}
result $chains_ok scan_chains "$chain_count chains traced, [dict size $on_chain] flops on them"
result [expr {[dict size $on_chain] == [llength $scan_flops]}] scan_cover \
  "[dict size $on_chain] of [llength $scan_flops] scan flops on a chain"
dict for {clock counts} $lengths {
  set longest [tcl::mathfunc::max {*}$counts]
  set shortest [tcl::mathfunc::min {*}$counts]
  result [expr {$shortest > 0 && $longest <= $shortest * (1 + $chain_spread) + 1}] scan_balance \
    "$clock chains of $shortest to $longest flops"
}

# Plain flops left out of scan: asynchronous resets and synchronizer first stages only
set plain [lsearch -all -inline -index 0 -regexp [lmap inst $cells {list [[$inst getMaster] getName] $inst}] {^(DFF|DHL|DLL|SDFL)}]
set unexplained 0
foreach item $plain {
  lassign $item master inst
  if {[string match DFFASR* $master]} {
    continue
  }
  if {![first_stage $inst]} {
    puts "     [name $inst] ($master) is not on a chain"
    incr unexplained
  }
}
result [expr {$unexplained == 0}] scan_exempt "[llength $plain] plain flops, $unexplained of them neither reset-held nor first stages"

puts "check_floorplan: $failures failed"
exit [expr {$failures ? 1 : 0}]
