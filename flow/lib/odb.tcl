# Database queries shared by the stages

proc plain_name {object} {
  string map {\\ ""} [$object getName]
}

proc block_insts {master_pattern {name_pattern *}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]] && [string match $name_pattern [plain_name $inst]]} {
      lappend found $inst
    }
  }
  return $found
}

proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_buffer_or_inverter {master} {
  regexp {^(BUF|INV|HB)} [$master getName]
}

proc input_iterms {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc um {dbu} {
  expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {microns} {
  expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc inst_center {inst} {
  set box [$inst getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc inside {point box} {
  lassign $point x y
  lassign $box x0 y0 x1 y1
  expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}
}

proc macro_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set master [$inst getMaster]
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  return $area
}

# A synchronizer's cells by instance name, with the cells that read its raw input or its flops. The
# synchronized output's own wide net is left to its buffer tree.
proc synchronizer_cells {prefix port} {
  set cells [block_insts * $prefix.*]
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  foreach net $nets {
    set loads [net_loads $net]
    if {[llength $loads] > 8} {
      continue
    }
    foreach load $loads {
      lappend cells [$load getInst]
    }
  }
  lsort -unique $cells
}

# Cells centred on one point, in um; legalisation spreads them into the rows around it
proc move_cells {insts x y} {
  foreach inst $insts {
    set master [$inst getMaster]
    $inst setLocation [expr {[dbu $x] - [$master getWidth] / 2}] [expr {[dbu $y] - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
  }
}

# Position from the core's lower left corner, snapped to the sites and rows; upright macros only. The
# pins on the left edge must also lie on their layer's tracks, or the router finds no way into them,
# so a bank whose row puts them off the tracks moves up or down (direction 1 or -1) by whole rows.
proc place_bank {inst x y orientation direction} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row [lindex [$block getRows] 0]
  set site [$row getSite]
  set sx [um [$site getWidth]]
  set sy [um [$site getHeight]]
  set snapped_x [expr {[um [$core xMin]] + round($x / $sx) * $sx}]
  set rows [expr {int(floor($y / $sy + 1e-6))}]

  set pin [lindex [pin_boxes [$inst getMaster]] 0]
  lassign $pin layer pin_y
  lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGridPatternY 0] origin - step
  for {set tries 0} {$tries < 64} {incr tries} {
    set snapped_y [expr {[$core yMin] + $rows * [$site getHeight]}]
    if {($snapped_y + $pin_y - $origin) % $step == 0} {
      break
    }
    incr rows $direction
  }
  place_macro -macro_name [$inst getName] -location [list $snapped_x [um $snapped_y]] -orientation $orientation -exact
  $inst setPlacementStatus LOCKED
}

# Layer and centre height (in database units from the master's origin) of each signal pin shape
proc pin_boxes {master} {
  set boxes {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  return $boxes
}

# Run banks by engine: region 0 banks (0, 1) on the west side of the channel, region 1 on the east
proc engine_banks {} {
  set sides {}
  foreach inst [block_insts fakeram_256x64 g_engine*] {
    regexp {g_engine\[(\d+)\]\.u_engine\.g_bank\[(\d+)\]} [plain_name $inst] -> engine bank
    set box [$inst getBBox]
    dict lappend sides "$engine [expr {$bank < 2 ? "west" : "east"}]" [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
  return $sides
}

# Channel and outline of each engine, {x0 y0 x1 y1} in um
proc engine_boxes {} {
  set sides [engine_banks]
  set result {}
  foreach engine [lsort -integer -unique [lmap key [dict keys $sides] {lindex $key 0}]] {
    set west [dict get $sides "$engine west"]
    set east [dict get $sides "$engine east"]
    set all [concat $west $east]
    set y0 [tcl::mathfunc::min {*}[lmap box $all {lindex $box 1}]]
    set y1 [tcl::mathfunc::max {*}[lmap box $all {lindex $box 3}]]
    set channel [list [tcl::mathfunc::max {*}[lmap box $west {lindex $box 2}]] $y0 \
      [tcl::mathfunc::min {*}[lmap box $east {lindex $box 0}]] $y1]
    set outline [list [tcl::mathfunc::min {*}[lmap box $all {lindex $box 0}]] $y0 \
      [tcl::mathfunc::max {*}[lmap box $all {lindex $box 2}]] $y1]
    dict set result $engine [list $channel $outline]
  }
  return $result
}

proc engine_channels {} {
  dict map {engine boxes} [engine_boxes] {lindex $boxes 0}
}

# After repair or the clock tree, each cell belongs to the guide that it stands in, or to none. Repair
# adds cells and moves others off their guide; legalisation would pull them back across the core.
# A cell left over a macro keeps its group, since legalisation moves it off the macro anyway.
proc regroup_by_location {} {
  set block [ord::get_db_block]
  set guides {}
  foreach region [$block getRegions] {
    set groups [$region getGroups]
    if {[llength $groups] == 0} {
      continue
    }
    foreach box [$region getBoundaries] {
      lappend guides [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] [lindex $groups 0]
    }
  }
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
  set joined 0
  set left 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced] || [$inst isFixed]} {
      continue
    }
    set center [inst_center $inst]
    if {[lsearch -exact [lmap box $macros {inside $center $box}] 1] >= 0} {
      continue
    }
    set home NULL
    foreach {box group} $guides {
      if {[inside $center $box]} {
        set home $group
        break
      }
    }
    set group [$inst getGroup]
    if {$group eq "NULL" && $home eq "NULL"} {
      continue
    }
    if {$group ne "NULL" && $home ne "NULL" && [$group getName] eq [$home getName]} {
      continue
    }
    if {$group ne "NULL"} {
      $group removeInst $inst
      incr left
    }
    if {$home ne "NULL"} {
      $home addInst $inst
      incr joined
    }
  }
  list $joined $left
}

# The engine guides serve global placement only: the cells of the clock tree and of later repairs
# stand where they serve, in the channels too
proc remove_guides {} {
  set block [ord::get_db_block]
  foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
  }
  foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
  }
}
