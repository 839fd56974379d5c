# Round 2 of the fixed tile at 600 ps: drive of the scan_en and test_mode trees
#
# Both modes hold scan_en and test_mode constant, so this timer gives their trees no slew, and no
# repair sees them, while sign-off times the slew of every pin whatever the constants. Here the
# constants are lifted for the fix alone: each buffer or inverter of the two trees whose net reaches a
# slew within the margin of the limit takes the next drive of its kind, from the root down, until every
# net of the trees is under the limit by the margin. The constants are then set again.

set control_ports {scan_en test_mode}
set control_cases {func {scan_en 0 test_mode 0} shift {scan_en 1 test_mode 1}}
# This timer reads these nets' slew above sign-off's; the margin is 30 ps
set slew_limit 320.0
set slew_margin 30.0
set drive_steps {
  INV {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
  BUF {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
}

foreach {mode cases} $control_cases {
  set_mode $mode
  foreach {port value} $cases {
    unset_case_analysis [get_ports $port]
  }
}
set_mode func

# Nets of a tree, from the port's net down through buffers and inverters
proc control_tree {port} {
  set nets {}
  set next [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $next]} {
    set net [lindex $next 0]
    set next [lrange $next 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[regexp {^(INV|BUF)x} $master]} {
        set out [[[$iterm getInst] findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend next $out
        }
      }
    }
  }
  return $nets
}

proc net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# The next drive of a cell's kind, in its threshold voltage, or {} at the largest
proc next_drive {master} {
  if {![regexp {^(INV|BUF)(x[0-9]+f?)_(ASAP7_75t_[LRS]L?)$} $master -> kind size suffix]} {
    return {}
  }
  set steps [dict get $::drive_steps $kind]
  set at [lsearch -exact $steps $kind$size]
  if {$at < 0 || $at == [llength $steps] - 1} {
    return {}
  }
  return [lindex $steps [expr {$at + 1}]]_$suffix
}

foreach port $control_ports {
  for {set step 0} {$step < 20} {incr step} {
    set over {}
    foreach net [control_tree $port] {
      set slew [net_slew $net]
      if {$slew > $slew_limit - $slew_margin} {
        lappend over [list $net $slew]
      }
    }
    if {![llength $over]} {
      break
    }
    # The first net over the margin, from the root down, since a stronger driver loads the net above
    lassign [lindex $over 0] net slew
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      error "ECO: $port net [$net getName] is at [format %.1f $slew] ps and has no driving cell to size"
    }
    set master [[$driver getMaster] getName]
    set bigger [next_drive $master]
    if {$bigger eq {}} {
      error "ECO: $port net [$net getName] is at [format %.1f $slew] ps and its driver [$driver getName] ($master) has no larger size"
    }
    replace_cell [get_cells [$driver getName]] $bigger
    puts [format "ECO: fix %s net %s at %.1f ps: %s from %s to %s, now %.1f ps" $port [$net getName] $slew \
      [$driver getName] $master $bigger [net_slew $net]]
  }
  set worst 0.0
  foreach net [control_tree $port] {
    set worst [expr {max($worst, [net_slew $net])}]
  }
  if {$worst > $slew_limit - $slew_margin} {
    error [format "ECO: the %s tree still reaches %.1f ps" $port $worst]
  }
  puts [format "ECO: fix %s tree: %d nets, worst slew %.1f ps" $port [llength [control_tree $port]] $worst]
}

foreach {mode cases} $control_cases {
  set_mode $mode
  foreach {port value} $cases {
    set_case_analysis $value [get_ports $port]
  }
}
set_mode func
