# Pins of a layout that takes an earlier layout's slot: every signal pin is put where that layout
# (PINS_FROM, a DEF) has it, in the same layer and shape. place_pins orders pins by the netlist's
# connections, and placement moves each scan port under its chain's end, so a new netlist would
# otherwise move them. The floorplan and placement both run it.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set def [open $::env(PINS_FROM)]
set in_pins 0
set name ""
set shapes {}
set moved 0
while {[gets $def line] >= 0} {
  if {[regexp {^PINS } $line]} {
    set in_pins 1
    continue
  }
  if {!$in_pins} {
    continue
  }
  if {[regexp {^END PINS} $line]} {
    break
  }
  if {[regexp {^\s+- (\S+) \+ NET \S+( \+ SPECIAL)?} $line -> pin special]} {
    set name [expr {$special eq "" ? $pin : ""}]
    set shapes {}
    continue
  }
  if {$name eq ""} {
    continue
  }
  if {[regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x1 y1 x2 y2]} {
    lappend shapes [list $layer $x1 $y1 $x2 $y2]
  }
  if {[regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;} $line -> status x y]} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "slot_pins: $name of $::env(PINS_FROM) is not a port of this design"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    foreach shape $shapes {
      lassign $shape layer x1 y1 x2 y2
      odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
    }
    $bpin setPlacementStatus PLACED
    incr moved
    set name ""
  }
}
close $def
puts "Pins: $moved pins placed as in $::env(PINS_FROM)"
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
    error "slot_pins: [$bterm getName] has no pin"
  }
}
