# Figures reported after each stage

proc clock_slacks {} {
  set figures {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set ends [find_timing_paths -path_group $name -path_delay max -group_path_count 1]
    set slack [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : "none"}]
    lappend figures $name $slack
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

proc core_utilization {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set used 0.0
  foreach inst [$block getInsts] {
    set used [expr {$used + [cell_area $inst]}]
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
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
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

proc report_placement {stage} {
  puts "$stage: core utilization [format %.1f [core_utilization]]%"
  foreach {clock slack} [clock_slacks] {
    puts [format "%s: worst setup slack %s %.1f ps" $stage $clock $slack]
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
}
