# Hand-off views: the abstract's supply pins against the layout's, and the arcs of a timing model

set usage "usage: tclsh check_views.tcl pins LEF DEF \[LAYER ...\]
       tclsh check_views.tcl arcs LIBERTY FROM:TO ..."
set failures 0

proc result {ok item detail} {
  puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
  if {!$ok} {
    incr ::failures
  }
}

proc finish {} {
  puts "check_views: $::failures failed"
  exit [expr {$::failures ? 1 : 0}]
}

proc quantity {count noun} {
  expr {$count == 1 ? "1 $noun" : "$count ${noun}s"}
}

proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc count_layers {shapes} {
  set counts {}
  foreach shape $shapes {
    dict incr counts [lindex $shape 0]
  }
  join [lmap {layer count} $counts {format "%d on %s" $count $layer}] {, }
}

# Supply pins of a LEF abstract, as {pin {{layer xl yl xh yh} ...}} in database units
proc lef_supply_pins {path units} {
  set pins {}
  set in_macro 0
  set pin ""
  set use ""
  set shapes {}
  set in_port 0
  set layer ""
  set number 0
  foreach line [split [read_file $path] \n] {
    incr number
    set words [regexp -all -inline {\S+} [string map {; " ; "} $line]]
    if {[llength $words] == 0} {
      continue
    }
    set keyword [lindex $words 0]
    if {$keyword eq "MACRO"} {
      set in_macro 1
    }
    if {$pin eq ""} {
      if {$in_macro && $keyword eq "PIN"} {
        set pin [lindex $words 1]
        set use ""
        set shapes {}
      }
      continue
    }
    if {$in_port} {
      switch -- $keyword {
        LAYER {
          set layer [lindex $words 1]
        }
        RECT {
          set box [lrange $words 1 4]
          if {[lindex $words 1] eq "MASK"} {
            set box [lrange $words 3 6]
          }
          if {$layer eq "" || [llength [lsearch -all -inline -not -regexp $box {^-?[0-9.]+$}]] || [llength $box] != 4} {
            return -code error "line $number of $path: cannot read \"[string trim $line]\" in pin $pin"
          }
          lassign [lmap value $box {expr {round($value * $units)}}] x0 y0 x1 y1
          lappend shapes [list $layer [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
        }
        CLASS {}
        END {
          set in_port 0
        }
        default {
          return -code error "line $number of $path: cannot read \"[string trim $line]\" in pin $pin"
        }
      }
      continue
    }
    switch -- $keyword {
      USE {
        set use [lindex $words 1]
      }
      PORT {
        set in_port 1
        set layer ""
      }
      END {
        if {[lindex $words 1] eq $pin} {
          if {$use in {POWER GROUND}} {
            dict lappend pins $pin {*}$shapes
          }
          set pin ""
        }
      }
    }
  }
  if {$pin ne ""} {
    return -code error "$path ends inside pin $pin"
  }
  return $pins
}

# A pin shape placed at x y in one of the DEF orientations
proc place_box {box x y orientation} {
  lassign $box x0 y0 x1 y1
  set corners {}
  foreach {u v} [list $x0 $y0 $x1 $y1] {
    switch -- $orientation {
      N {lappend corners $u $v}
      S {lappend corners [expr {-$u}] [expr {-$v}]}
      W {lappend corners [expr {-$v}] $u}
      E {lappend corners $v [expr {-$u}]}
      FN {lappend corners [expr {-$u}] $v}
      FS {lappend corners $u [expr {-$v}]}
      FW {lappend corners $v $u}
      FE {lappend corners [expr {-$v}] [expr {-$u}]}
      default {return -code error "unknown orientation $orientation"}
    }
  }
  lassign $corners u0 v0 u1 v1
  list [expr {min($u0, $u1) + $x}] [expr {min($v0, $v1) + $y}] [expr {max($u0, $u1) + $x}] [expr {max($v0, $v1) + $y}]
}

# Supply pins of a DEF's PINS section, as {pin {{layer xl yl xh yh} ...}}, and its database units
proc def_supply_pins {path} {
  set units ""
  set statements {}
  set statement ""
  set in_pins 0
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    if {!$in_pins} {
      if {[regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+([0-9]+)\s*;} $line -> units]} {
        continue
      }
      if {[regexp {^\s*PINS\s+[0-9]+\s*;} $line]} {
        set in_pins 1
      }
      continue
    }
    if {[regexp {^\s*END\s+PINS} $line]} {
      break
    }
    append statement " " $line
    if {[string match {*;} [string trim $line]]} {
      lappend statements $statement
      set statement ""
    }
  }
  close $channel
  if {!$in_pins} {
    return -code error "$path has no PINS section"
  }
  if {$units eq ""} {
    return -code error "$path gives no database units"
  }

  set pins {}
  foreach statement $statements {
    set words [regexp -all -inline {\S+} [string map {( " ( " ) " ) " ; " ; "} $statement]]
    if {[lindex $words 0] ne "-"} {
      return -code error "cannot read the pin statement \"[string range [string trim $statement] 0 80]\""
    }
    set pin [lindex $words 1]
    if {![regexp {\+ USE (POWER|GROUND)} [join $words]]} {
      continue
    }

    # Each port has its shapes and its own placement
    set ports {}
    set boxes {}
    set place {}
    set index 2
    while {$index < [llength $words]} {
      set word [lindex $words $index]
      if {$word eq ";"} {
        break
      }
      if {$word ne "+"} {
        return -code error "pin $pin: cannot read \"$word\""
      }
      set keyword [lindex $words [incr index]]
      switch -- $keyword {
        NET - DIRECTION - USE {
          incr index 2
        }
        SPECIAL {
          incr index
        }
        PORT {
          if {[llength $boxes]} {
            lappend ports [list $boxes $place]
          }
          set boxes {}
          set place {}
          incr index
        }
        LAYER {
          set layer [lindex $words [incr index]]
          incr index
          while {[lindex $words $index] in {MASK SPACING DESIGNRULEWIDTH}} {
            incr index 2
          }
          set numbers [lrange $words $index [expr {$index + 7}]]
          if {![regexp {^\( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \)$} [join $numbers] -> x0 y0 x1 y1]} {
            return -code error "pin $pin: cannot read the shape \"[join $numbers]\" on $layer"
          }
          lappend boxes [list $layer $x0 $y0 $x1 $y1]
          incr index 8
        }
        FIXED - PLACED - COVER {
          set numbers [lrange $words [expr {$index + 1}] [expr {$index + 5}]]
          if {![regexp {^\( (-?[0-9]+) (-?[0-9]+) \) (\S+)$} [join $numbers] -> x y orientation]} {
            return -code error "pin $pin: cannot read the placement \"[join $numbers]\""
          }
          set place [list $x $y $orientation]
          incr index 6
        }
        default {
          return -code error "pin $pin: cannot read \"+ $keyword\""
        }
      }
    }
    if {[llength $boxes]} {
      lappend ports [list $boxes $place]
    }

    set shapes {}
    foreach port $ports {
      lassign $port boxes place
      if {[llength $place] != 3} {
        return -code error "pin $pin has a port without a placement"
      }
      foreach box $boxes {
        lappend shapes [list [lindex $box 0] {*}[place_box [lrange $box 1 4] {*}$place]]
      }
    }
    dict lappend pins $pin {*}$shapes
  }
  list $pins $units
}

proc check_pins {lef def layers} {
  lassign [def_supply_pins $def] layout units
  set abstract [lef_supply_pins $lef $units]
  if {[dict size $layout] == 0} {
    result 0 supply_pins "the layout $def has no supply pins"
    return
  }
  foreach pin [lsort [dict keys $abstract]] {
    if {![dict exists $layout $pin]} {
      result 0 $pin "the abstract has a supply pin $pin that the layout lacks"
    }
  }
  foreach pin [lsort [dict keys $layout]] {
    set placed [lsort [dict get $layout $pin]]
    if {![dict exists $abstract $pin]} {
      result 0 $pin "no such supply pin in the abstract, while the layout has [count_layers $placed]"
      continue
    }
    set written [lsort [dict get $abstract $pin]]
    set only_layout {}
    foreach shape $placed {
      if {$shape ni $written} {
        lappend only_layout $shape
      }
    }
    set only_abstract {}
    foreach shape $written {
      if {$shape ni $placed} {
        lappend only_abstract $shape
      }
    }
    set missing_layers {}
    foreach layer $layers {
      if {[lsearch -index 0 $placed $layer] < 0} {
        lappend missing_layers $layer
      }
    }
    if {[llength $only_layout] || [llength $only_abstract] || [llength $placed] != [llength $written]} {
      set examples [lmap shape [lrange [concat $only_layout $only_abstract] 0 1] {
        format "%s (%s)" [lindex $shape 0] [join [lmap value [lrange $shape 1 4] {expr {double($value) / $units}}] " "]
      }]
      result 0 $pin "[quantity [llength $only_layout] shape] only in the layout, [llength $only_abstract] only in the abstract,\
        for example [join $examples {, }]"
    } elseif {[llength $missing_layers]} {
      result 0 $pin "no shapes on [join $missing_layers { and }] in the layout or the abstract, which have [count_layers $placed]"
    } else {
      result 1 $pin "the abstract has the layout's [count_layers $placed]"
    }
  }
}

# Index of the brace that closes the group opened at index open
proc group_end {text open} {
  set depth 0
  set index $open
  while {[regexp -start $index -indices {[{}]} $text match]} {
    set index [lindex $match 0]
    if {[string index $text $index] eq "\{"} {
      incr depth
    } elseif {[incr depth -1] == 0} {
      return $index
    }
    incr index
  }
  return -code error "a group that opens at character $open never closes"
}

proc pattern_of {name} {
  regsub -all {[][\\.*+?(){}^$|]} $name {\\&}
}

# A combinational arc of a Liberty cell is a timing group on its output pin whose related pin is the input
proc check_arcs {liberty pairs} {
  set text [read_file $liberty]
  foreach pair $pairs {
    if {![regexp {^([^:]+):([^:]+)$} $pair -> from to]} {
      result 0 arc "cannot read the arc \"$pair\", which should be FROM:TO"
      continue
    }
    set item "$from>$to"
    if {![regexp -indices "pin\\s*\\(\\s*\"?[pattern_of $to]\"?\\s*\\)\\s*\\\{" $text match]} {
      result 0 $item "the model has no pin $to"
      continue
    }
    set open [lindex $match 1]
    set body [string range $text $open [group_end $text $open]]
    set tables {}
    set index 0
    while {[regexp -start $index -indices {timing\s*\(\s*\)\s*\{} $body match]} {
      set start [lindex $match 1]
      set end [group_end $body $start]
      set group [string range $body $start $end]
      set index $end
      if {![regexp "related_pin\\s*:\\s*\"?[pattern_of $from]\"?\\s*;" $group]} {
        continue
      }
      if {[regexp {timing_type\s*:\s*"?(\w+)"?} $group -> type] && $type ne "combinational"} {
        continue
      }
      foreach table {cell_rise cell_fall} {
        if {[regexp "$table\\s*\\(" $group]} {
          dict incr tables $table
        }
      }
    }
    if {[dict size $tables] == 2} {
      result 1 $item "combinational arc with rise and fall delays"
    } elseif {[dict size $tables]} {
      result 0 $item "the combinational arc has [dict keys $tables] only"
    } else {
      result 0 $item "the model has no combinational arc from $from to $to"
    }
  }
}

set command [lindex $argv 0]
if {$command eq "pins" && [llength $argv] >= 3} {
  lassign $argv -> lef def
  set layers [lrange $argv 3 end]
  foreach file [list $lef $def] {
    if {![file readable $file]} {
      result 0 input "no file $file"
      finish
    }
  }
  if {[catch {check_pins $lef $def $layers} message]} {
    result 0 input $message
  }
} elseif {$command eq "arcs" && [llength $argv] >= 3} {
  set liberty [lindex $argv 1]
  if {![file readable $liberty]} {
    result 0 input "no file $liberty"
    finish
  }
  if {[catch {check_arcs $liberty [lrange $argv 2 end]} message]} {
    result 0 input $message
  }
} else {
  puts stderr $usage
  exit 2
}
finish
