# Round 1 at 600 ps: the op_tready reset gate, closed in its data cells

# The routed compact sends the synchronized core reset east to the middle of the die, where the gate
# that masks op_tready was placed beside the branch to res_tvalid, and then back west to the pin: about
# 150 um of the path's wire runs away from the pin (run 24). With the tree frozen, the synchronizer flop
# cannot be clocked earlier, and it is already the only size of its cell in SLVT. So the gate takes
# the reset from the buffer by the synchronizer, and the gate and its repeaters move onto the straight
# line to the pin. The bypass, kept as two cells of the RTL, goes to SLVT in the same footprint.

# The cell that drives a pin's net, or NULL where a port drives it
proc driver_cell {iterm_or_bterm} {
  foreach iterm [[$iterm_or_bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc logic_inputs {inst} {
  lmap iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} continue
    set iterm
  }
}

proc repeater_kind {inst} {
  if {$inst eq "NULL"} {
    return ""
  }
  regexp {^(INV|BUF)} [[$inst getMaster] getName] kind
  expr {[info exists kind] ? $kind : ""}
}

set block [ord::get_db_block]
set bypass [$block findInst u_core_reset_sync.u_bypass]
set output_buffer [driver_cell [$block findBTerm op_tready]]

# Repeaters between the gate and the output buffer, from the gate's side
set chain {}
set gate [driver_cell [lindex [logic_inputs $output_buffer] 0]]
while {[repeater_kind $gate] ne ""} {
  set chain [linsert $chain 0 $gate]
  set gate [driver_cell [lindex [logic_inputs $gate] 0]]
}

# The gate's reset input, traced back to the bypass, and the first buffered net after the bypass with
# that input's polarity
set tap ""
foreach iterm [logic_inputs $gate] {
  set inverted 0
  set nets [list [$iterm getNet]]
  set driver [driver_cell $iterm]
  while {[repeater_kind $driver] ne ""} {
    if {[repeater_kind $driver] eq "INV"} {
      set inverted [expr {!$inverted}]
    }
    set nets [linsert $nets 0 [[lindex [logic_inputs $driver] 0] getNet]]
    set driver [driver_cell [lindex [logic_inputs $driver] 0]]
  }
  if {$driver ne $bypass} {
    continue
  }
  set reset_pin $iterm
  set polarity 0
  foreach net [lrange $nets 1 end] {
    set polarity [expr {$polarity ^ ([repeater_kind [driver_cell [lindex [$net getITerms] 0]]] eq "INV")}]
    if {$polarity == $inverted} {
      set tap $net
      break
    }
  }
}
if {$tap eq ""} {
  error "the op_tready gate has no reset input from the bypass"
}

set old_net [$reset_pin getNet]
$reset_pin disconnect
$reset_pin connect $tap
lappend eco_nets [$old_net getName] [$tap getName]
puts "ECO: fix [$gate getName]/[[$reset_pin getMTerm] getName] from [$old_net getName] to [$tap getName]"

# The gate beside the tap's driver, and its repeaters spread evenly from there to the output buffer
set tap_driver [driver_cell [lindex [$tap getITerms] 0]]
lassign [$tap_driver getLocation] x0 y0
lassign [$output_buffer getLocation] x1 y1
set steps [expr {[llength $chain] + 1}]
set cells [linsert $chain 0 $gate]
for {set index 0} {$index < [llength $cells]} {incr index} {
  set inst [lindex $cells $index]
  set x [expr {round($x0 + ($x1 - $x0) * $index / double($steps))}]
  set y [expr {round($y0 + ($y1 - $y0) * $index / double($steps))}]
  $inst setPlacementStatus PLACED
  $inst setLocation $x $y
  lappend eco_moved [$inst getName]
  puts [format "ECO: fix move %s to %.3f %.3f um" [$inst getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# The bypass in SLVT
set bypass_cell [get_cells [$bypass getName]]
unset_dont_touch $bypass_cell
replace_cell $bypass_cell [regsub {_R$} [[$bypass getMaster] getName] _SL]
set_dont_touch $bypass_cell
puts "ECO: fix [$bypass getName] now [[$bypass getMaster] getName]"
