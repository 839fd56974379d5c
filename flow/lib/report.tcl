# Figures reported after each stage

proc scene_names {} {
  lmap scene [sta::scenes] {$scene name}
}

# Worst slack of each clock in each scene, setup (max) or hold (min)
proc clock_slacks {side} {
  set figures {}
  foreach scene [scene_names] {
    foreach clock [all_clocks] {
      set name [get_name $clock]
      set ends [find_timing_paths -scenes $scene -path_group $name -path_delay $side -group_path_count 1]
      set slack [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : "none"}]
      lappend figures $scene $name $slack
    }
  }
  return $figures
}

# Worst setup slack from or to the memories of one master
proc memory_slacks {master} {
  set memories [get_cells -filter "ref_name == $master" *]
  set figures {}
  foreach {direction option} {read -from write -to} {
    set paths [find_timing_paths $option $memories -path_delay max -group_path_count 1]
    lappend figures $direction [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
  }
  return $figures
}

proc cell_area {inst} {
  set master [$inst getMaster]
  expr {[um [$master getWidth]] * [um [$master getHeight]]}
}

proc is_filler {inst} {
  expr {[[$inst getMaster] getType] eq "CORE_SPACER"}
}

# Cells, taps and macros over the core, fillers aside
proc core_utilization {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set used 0.0
  foreach inst [$block getInsts] {
    if {![is_filler $inst]} {
      set used [expr {$used + [cell_area $inst]}]
    }
  }
  expr {100.0 * $used / ([um [$core dx]] * [um [$core dy]])}
}

# The channel with the 10 um of the middle strip in front of its mouth, where its logic may spill
proc channel_mouth {box} {
  lassign $box x0 y0 x1 y1
  set core [[ord::get_db_block] getCoreArea]
  if {$y0 - [um [$core yMin]] < 1.0} {
    return [list $x0 $y0 $x1 [expr {$y1 + 10.0}]]
  }
  list $x0 [expr {$y0 - 10.0}] $x1 $y1
}

# Placed area in each channel over the channel's area, and the shares of each engine's cells placed in
# its channel and in the channel with its mouth
proc channel_utilization {} {
  set channels [engine_channels]
  set figures {}
  dict for {engine box} $channels {
    dict set used $engine 0.0
    dict set own $engine 0
    dict set home $engine 0
    dict set near $engine 0
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced] || [is_filler $inst]} {
      continue
    }
    set center [inst_center $inst]
    set engine ""
    regexp {^g_engine\[(\d+)\]\.u_engine\.} [plain_name $inst] -> engine
    if {$engine ne ""} {
      dict incr own $engine
      if {[inside $center [dict get $channels $engine]]} {
        dict incr home $engine
      }
      if {[inside $center [channel_mouth [dict get $channels $engine]]]} {
        dict incr near $engine
      }
    }
    dict for {channel box} $channels {
      if {[inside $center $box]} {
        dict set used $channel [expr {[dict get $used $channel] + [cell_area $inst]}]
      }
    }
  }
  dict for {engine box} $channels {
    lassign $box x0 y0 x1 y1
    set area [expr {($x1 - $x0) * ($y1 - $y0)}]
    set owned [expr {max(1, [dict get $own $engine])}]
    lappend figures $engine [format %.1f [expr {100.0 * [dict get $used $engine] / $area}]] \
      [format %.1f [expr {100.0 * [dict get $home $engine] / $owned}]] \
      [format %.1f [expr {100.0 * [dict get $near $engine] / $owned}]]
  }
  return $figures
}

# Shares of the standard cells by threshold voltage, taps and fillers aside
proc vt_shares {} {
  set counts {LVT 0 RVT 0 SLVT 0}
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match TAPCELL* $master] || [is_filler $inst] || ![regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
      continue
    }
    dict incr counts [dict get {L LVT R RVT SL SLVT} $flavour]
    incr total
  }
  dict map {flavour count} $counts {format %.1f [expr {100.0 * $count / max(1, $total)}]}
}

proc report_placement {stage {sides max}} {
  puts "$stage: core utilization [format %.1f [core_utilization]]%"
  foreach side $sides {
    foreach {scene clock slack} [clock_slacks $side] {
      puts [format "%s: worst %s slack %s %s %.1f ps" $stage [dict get {max setup min hold} $side] $scene $clock $slack]
    }
  }
  report_tns
  foreach master {fakeram7_256x32 fakeram_256x64} {
    foreach {direction slack} [memory_slacks $master] {
      puts [format "%s: worst %s slack %s %.1f ps" $stage $direction $master $slack]
    }
  }
  foreach {engine used home near} [channel_utilization] {
    puts "$stage: engine $engine channel utilization $used%, own cells in the channel $home%, with its mouth $near%"
  }
  puts "$stage: cells by threshold voltage [join [lmap {flavour share} [vt_shares] {string cat $flavour " " $share %}] {, }]"
}

# Worst endpoints of each path group in each scene, then the worst full paths with their loads and
# slews, for the given delay sides (max for setup, min for hold)
proc write_paths {file sides} {
  set out [open $file w]
  close $out
  foreach side $sides {
    foreach scene [scene_names] {
      set out [open $file a]
      puts $out "Scene $scene, $side delay: worst endpoints of each group"
      close $out
      report_checks -scenes $scene -path_delay $side -format end -unique_paths_to_endpoint -group_path_count 40 >> $file
    }
    set ends [find_timing_paths -path_delay $side -sort_by_slack -unique_paths_to_endpoint -group_path_count 5]
    set ranked [lsort -real -index 0 [lmap end $ends {list [get_property $end slack] $end}]]
    set ends [lmap item [lrange $ranked 0 4] {lindex $item 1}]
    set out [open $file a]
    puts $out "Worst $side paths of all scenes"
    close $out
    foreach end $ends {
      report_checks -path_delay $side -to [get_property $end endpoint] -fields {fanout cap slew} -digits 1 >> $file
    }
  }
}

# Latest arrival of the clock at register and memory clock pins: {registers {min mean max} memories {...}}
proc clock_arrivals {clock} {
  set times {registers {} memories {}}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set kind [expr {[string match fakeram* [get_property [get_property $pin instance] ref_name]] ? "memories" : "registers"}]
    dict lappend times $kind [get_property $pin arrival_max_rise]
  }
  dict map {kind values} $times {
    if {[llength $values] == 0} {
      list none none none
    } else {
      list [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]
    }
  }
}

# Clock pins of registers, memories and clock gates: the slowest edge, and how many are over a limit
proc clock_pin_slews {limit} {
  set gates [get_cells -filter "ref_name =~ ICG*" *]
  set pins [concat [all_registers -edge_triggered -clock_pins] [get_pins -of_objects $gates -filter "name == CLK"]]
  set worst 0.0
  set over 0
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    set worst [expr {max($worst, $slew)}]
    if {$slew > $limit} {
      incr over
    }
  }
  list $worst $over [llength $pins]
}
