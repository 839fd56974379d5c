# Scan flop swap and chain stitching by odb

# The clock port behind gates, buffers and inverters, kept by net since clock nets are large
set clock_roots {}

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
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_buffer_or_inverter $master]} {
      set net [[lindex [input_iterms $inst] 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc flop_clock {inst} {
  set pin [$inst findITerm CLK]
  expr {$pin eq "NULL" ? "" : [clock_root $pin]}
}

proc is_flop {inst} {
  set master [$inst getMaster]
  expr {[$master isSequential] && ![$master isBlock]}
}

# Flops within a few cells before a net
proc fan_in_flops {net depth} {
  set flops {}
  set nets [list $net]
  for {set level 0} {$level <= $depth && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      set driver [net_driver $net]
      if {$driver eq ""} {
        continue
      }
      set inst [$driver getInst]
      if {[is_flop $inst]} {
        lappend flops $inst
      } elseif {![[$inst getMaster] isBlock]} {
        foreach input [input_iterms $inst] {
          if {[$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $flops
}

# Everything within a few cells after a net, scan inputs aside: flops, and "other" for ports and macros
proc fan_out_ends {net depth} {
  set ends {}
  set nets [list $net]
  for {set level 0} {$level <= $depth && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      if {[llength [$net getBTerms]]} {
        lappend ends other
      }
      foreach load [net_loads $net] {
        set inst [$load getInst]
        if {[[$load getMTerm] getName] eq "SI"} {
          continue
        } elseif {[is_flop $inst]} {
          lappend ends $inst
        } elseif {[[$inst getMaster] isBlock]} {
          lappend ends other
        } else {
          foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
              lappend next [$iterm getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  lsort -unique $ends
}

# A synchronizer's first stage takes data from the other clock, never holds its own value (registers
# that capture held data across the crossing do), and feeds one flop of its own clock, the second stage
proc sync_first_stage {inst} {
  set clock [flop_clock $inst]
  set crossing 0
  foreach source [fan_in_flops [[$inst findITerm D] getNet] 3] {
    set source_clock [flop_clock $source]
    if {$source eq $inst} {
      return 0
    } elseif {$source_clock ne "" && $source_clock ne $clock} {
      set crossing 1
    }
  }
  if {!$crossing} {
    return 0
  }
  set ends [fan_out_ends [[$inst findITerm QN] getNet] 3]
  expr {[llength $ends] == 1 && $ends ne "other" && [flop_clock [lindex $ends 0]] eq $clock}
}

proc scan_candidates {flop_pattern} {
  set flops {}
  foreach inst [block_insts $flop_pattern] {
    if {![sync_first_stage $inst]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc scan_twin {inst scan_cell} {
  regexp {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] suffix
  [ord::get_db] findMaster $scan_cell$suffix
}

proc replace_master {inst master} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set new [odb::dbInst_create $block $master $name]
  foreach {pin net} $connections {
    [$new findITerm $pin] connect $net
  }
  return $new
}

# The enable net behind the port's own buffer, if it has one
proc port_fanout_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set loads [net_loads $net]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          return [$iterm getNet]
        }
      }
    }
  }
  return $net
}

proc swap_scan_flops {flops scan_cell enable_port} {
  set enable [port_fanout_net $enable_port]
  foreach inst $flops {
    set new [replace_master $inst [scan_twin $inst $scan_cell]]
    [$new findITerm SE] connect $enable
  }
  llength $flops
}

# Synthesis ties the test enable of the clock gates that it infers low, which would stop their clocks
# while the chains shift. Each gate's SE goes to the scan enable net, and the ties that fed them go.
proc gate_test_enables {enable_port} {
  set enable [port_fanout_net $enable_port]
  set ties {}
  set count 0
  foreach inst [block_insts ICG*] {
    set pin [$inst findITerm SE]
    set net [$pin getNet]
    if {$net eq $enable} {
      continue
    }
    if {$net ne "NULL"} {
      set driver [net_driver $net]
      if {$driver ne ""} {
        lappend ties [$driver getInst]
      }
      $pin disconnect
    }
    $pin connect $enable
    incr count
  }
  foreach inst [lsort -unique $ties] {
    if {![string match TIELO* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm L] getNet]
    if {[llength [net_loads $net]] == 0} {
      odb::dbNet_destroy $net
      odb::dbInst_destroy $inst
    }
  }
  return $count
}

proc scan_flops {masters} {
  block_insts $masters
}

# Up the west half of the slice and down the east half, so that both ends lie at its south edge
proc slice_order {flops} {
  set by_x [lsort -real -index 1 [lmap inst $flops {list $inst {*}[inst_center $inst]}]]
  set half [expr {[llength $by_x] / 2}]
  set up [band_order [lrange $by_x 0 [expr {$half - 1}]] -increasing]
  set down [lreverse [band_order [lrange $by_x $half end] -decreasing]]
  lmap item [concat $up $down] {lindex $item 0}
}

# Flops {inst x y} from south to north in bands that run east and west in turn, the top band in x
# order top_order, so the halves meet at the top. A band sqrt(3a) high, with a the area per flop,
# gives the shortest hops for a snake of this kind.
proc band_order {items top_order} {
  if {[llength $items] < 2} {
    return $items
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set y0 [tcl::mathfunc::min {*}$ys]
  set width [expr {max(1.0, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1.0, [tcl::mathfunc::max {*}$ys] - $y0)}]
  set band [expr {sqrt(3.0 * $width * $height / [llength $items])}]
  set bands {}
  foreach item $items {
    dict lappend bands [expr {int(([lindex $item 2] - $y0) / $band)}] $item
  }
  set top [tcl::mathfunc::max {*}[dict keys $bands]]
  set order {}
  foreach index [lsort -integer [dict keys $bands]] {
    set band_items [lsort -real $top_order -index 1 [dict get $bands $index]]
    if {($top - $index) % 2} {
      set band_items [lreverse $band_items]
    }
    lappend order {*}$band_items
  }
  return $order
}

proc location_chains {flops count} {
  set by_x [lsort -real -index 1 [lmap inst $flops {list $inst {*}[inst_center $inst]}]]
  set total [llength $by_x]
  set chains {}
  for {set n 0} {$n < $count} {incr n} {
    set first [expr {$n * $total / $count}]
    set last [expr {($n + 1) * $total / $count - 1}]
    lappend chains [slice_order [lmap item [lrange $by_x $first $last] {lindex $item 0}]]
  }
  return $chains
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc port_net {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $port]
    $bterm connect $net
  }
  return $net
}

# The scan output is tied low in the netlist, mostly behind a port buffer: hang that buffer on the chain
proc drive_port {port net} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set old [$bterm getNet]
  set driver [expr {$old eq "NULL" ? "" : [net_driver $old]}]
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [lindex [input_iterms [$driver getInst]] 0]
    set tie [$input getNet]
    $input disconnect
    $input connect $net
  } else {
    set tie $old
    $bterm disconnect
    $bterm connect $net
  }
  if {$tie ne "NULL" && [llength [net_loads $tie]] == 0 && [llength [$tie getBTerms]] == 0} {
    set driver [net_driver $tie]
    if {$driver ne "" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$driver getInst]
    }
    odb::dbNet_destroy $tie
  }
}

# The nearest place to x on the south edge where a pin of this layer stays three tracks clear of the
# other ports' pins. place_pin puts a pin where it is told, even on top of another port's pin, and the
# router then stops on the pair.
proc free_south_x {layer x port} {
  set pitch [um [[[ord::get_db_tech] findLayer $layer] getPitch]]
  set taken {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getName] eq $port} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq $layer && [$box yMin] <= 0} {
          lappend taken [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        }
      }
    }
  }
  for {set step 0} {$step < 200} {incr step} {
    foreach candidate [list [expr {$x + $step * $pitch}] [expr {$x - $step * $pitch}]] {
      if {[lsearch -exact [lmap other $taken {expr {abs($other - $candidate) < 3 * $pitch}}] 1] < 0} {
        return $candidate
      }
    }
  }
  error "no free place for $port on $layer near $x um"
}

# Scan ports on the south edge under the chain's first and last flops, which slice_order keeps at
# the south end of the slice, and the output's buffer beside the last flop. Global placement left
# that buffer by the port's floorplan position, across the core.
proc place_scan_ports {flops scan_in scan_out layer} {
  foreach port [list $scan_in $scan_out] inst [list [lindex $flops 0] [lindex $flops end]] {
    lassign [inst_center $inst] x
    place_pin -pin_name $port -layer $layer -location [list [free_south_x $layer $x $port] 0] -force_to_die_boundary
  }
  set driver [net_driver [[[ord::get_db_block] findBTerm $scan_out] getNet]]
  if {$driver ne ""} {
    set box [[lindex $flops end] getBBox]
    [$driver getInst] setLocation [$box xMin] [$box yMin]
  }
}

proc stitch_chain {flops scan_in scan_out} {
  set previous [port_net $scan_in]
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
  }
  drive_port $scan_out $previous
}
