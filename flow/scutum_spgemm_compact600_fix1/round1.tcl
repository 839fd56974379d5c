# Round 1 of the fixed tile at 600 ps: the speed grade's own fixes, then each clock's insertion delay
# brought to the compact's

source [file join [file dirname [file dirname [info script]]] scutum_spgemm_compact600 round1.tcl]

# A die balances its trees to the compact's insertion delay, and the fixed tile's trees are built anew
# for a new netlist, so they land some picoseconds away from the compact's, early or late. The targets
# are the mean arrivals at the registers of the compact's routed layout in this timer at SS (its build
# of run 21: core_clk 357.2 ps, fabric_clk 201.8 ps). Each step tries every size for each buffer of the
# tree's top levels, and a buffer in front of the root while the clock is early, and keeps the change
# that comes closest, until none comes closer by 0.2 ps. A buffer in front of the root moves every
# register of the clock alike. A tree that comes out late can only gain what its root's size gives.
set arrival_targets {core_clk 357.17 fabric_clk 201.78}
# Levels of the tree whose buffers may change size. Only core_clk's root, since its registers meet setup
# narrowly and a change below the root moves some of them against the others; fabric_clk has room.
set sized_levels {core_clk 1 fabric_clk 3}
set tree_sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
  BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set delay_sizes {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

proc register_arrival {clock} {
  lindex [dict get [clock_arrivals $clock] registers] 1
}

proc port_load {clock} {
  set loads [[[[ord::get_db_block] findBTerm $clock] getNet] getITerms]
  if {[llength $loads] != 1} {
    error "$clock drives [llength $loads] pins, not the one root buffer"
  }
  lindex $loads 0
}

# The tree's buffers, level by level from the root down
proc tree_levels {clock} {
  set levels {}
  set nets [list [[[ord::get_db_block] findBTerm $clock] getNet]]
  while {[llength $nets]} {
    set buffers {}
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
          continue
        }
        lappend buffers $inst
        lappend next [[$inst findITerm Y] getNet]
      }
    }
    if {[llength $buffers]} {
      lappend levels $buffers
    }
    set nets $next
  }
  return $levels
}

proc top_buffers {clock levels} {
  concat {*}[lrange [tree_levels $clock] 0 [expr {$levels - 1}]]
}

# A buffer of the given size between the port's net and its one load
proc insert_root_buffer {clock master name} {
  set block [ord::get_db_block]
  unset_dont_touch [get_nets $clock]
  set load [port_load $clock]
  set root [$load getInst]
  unset_dont_touch [get_cells [$root getName]]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  lassign [$root getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$block findBTerm $clock] getNet]
  [$buffer findITerm Y] connect $net
  $load disconnect
  $load connect $net
  set_dont_touch [get_nets $clock]
  set_dont_touch [get_cells [$root getName]]
  return $buffer
}

proc remove_root_buffer {clock buffer} {
  unset_dont_touch [get_nets $clock]
  set net [[$buffer findITerm Y] getNet]
  set root_pin [lindex [lmap iterm [$net getITerms] {
    if {[$iterm getInst] eq $buffer} continue
    set iterm
  }] 0]
  set root [get_cells [[$root_pin getInst] getName]]
  unset_dont_touch $root
  $root_pin disconnect
  odb::dbInst_destroy $buffer
  $root_pin connect [[[ord::get_db_block] findBTerm $clock] getNet]
  odb::dbNet_destroy $net
  set_dont_touch [get_nets $clock]
  set_dont_touch $root
}

proc resize {inst master} {
  set cell [get_cells [$inst getName]]
  unset_dont_touch $cell
  replace_cell $cell $master
  set_dont_touch $cell
}

dict for {clock target} $arrival_targets {
  set inserted 0
  set error [expr {$target - [register_arrival $clock]}]
  puts [format "ECO: fix %s mean arrival %.1f ps against %.1f ps" $clock [expr {$target - $error}] $target]
  for {set step 0} {$step < 12 && abs($error) > 0.5} {incr step} {
    set best {}
    set best_error $error
    foreach inst [top_buffers $clock [dict get $sized_levels $clock]] {
      set size [[$inst getMaster] getName]
      foreach master $tree_sizes {
        if {$master eq $size} {
          continue
        }
        resize $inst $master
        set trial [expr {$target - [register_arrival $clock]}]
        if {abs($trial) < abs($best_error) - 0.2} {
          set best [list $inst $master]
          set best_error $trial
        }
      }
      resize $inst $size
    }
    if {$error > 0} {
      foreach master $delay_sizes {
        set buffer [insert_root_buffer $clock $master fix1_${clock}_delay$inserted]
        set trial [expr {$target - [register_arrival $clock]}]
        remove_root_buffer $clock $buffer
        if {abs($trial) < abs($best_error) - 0.2} {
          set best [list insert $master]
          set best_error $trial
        }
      }
    }
    if {$best eq {}} {
      break
    }
    lassign $best inst master
    if {$inst eq "insert"} {
      set buffer [insert_root_buffer $clock $master fix1_${clock}_delay$inserted]
      set_dont_touch [get_cells [$buffer getName]]
      incr inserted
      lappend eco_nets [[[$buffer findITerm Y] getNet] getName] $clock
      puts "ECO: fix added [$buffer getName] ($master) in front of the $clock tree"
    } else {
      puts "ECO: fix [$inst getName] from [[$inst getMaster] getName] to $master"
      resize $inst $master
    }
    set error $best_error
  }
  puts [format "ECO: fix %s mean arrival %.1f ps against %.1f ps" $clock [expr {$target - $error}] $target]
}
