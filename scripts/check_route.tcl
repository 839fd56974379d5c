# Holds the routed layout to the landing bars: macros, supplies, routed nets, router markers and slack

set platform $::env(FLOW_HOME)/platforms/asap7
source [file join [file dirname [file dirname [file normalize [info script]]]] flow lib timing.tcl]
set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "scutum_spgemm"}]
set route_dir $::env(ROUTE_DIR)
set kit_dir [expr {[info exists ::env(KIT_DIR)] ? $::env(KIT_DIR) : "build/kit"}]
set pending_file [expr {[info exists ::env(PENDING)] ? $::env(PENDING) : "signoff/pending"}]
set macro_masters {fakeram7_256x32 fakeram_256x64}
set failures 0

proc result {ok item detail} {
  puts [format "%-4s %-30s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
  if {!$ok} {
    incr ::failures
  }
}

proc finish {} {
  puts "check_route: $::failures failed"
  exit [expr {$::failures ? 1 : 0}]
}

proc quantity {count noun} {
  expr {$count == 1 ? "1 $noun" : "$count ${noun}s"}
}

proc name {object} {
  string map {\\ ""} [$object getName]
}

# Inputs
set inputs [dict create \
  layout $route_dir/5_route.def \
  parasitics $route_dir/5_route.spef \
  router_report $route_dir/5_route.drc.rpt \
  route_log [expr {[info exists ::env(ROUTE_LOG)] ? $::env(ROUTE_LOG) : "$route_dir/route.log"}] \
  func_sdc $::env(SDC_FUNC) \
  shift_sdc $::env(SDC_SHIFT)]
foreach macro $macro_masters {
  dict set inputs $macro.lib $kit_dir/$macro.lib
}
set missing {}
dict for {role file} $inputs {
  if {![file readable $file]} {
    lappend missing "$role $file"
  }
}
result [expr {[llength $missing] == 0}] inputs \
  [expr {[llength $missing] ? "missing: [join $missing {, }]" : "[dict size $inputs] files in place"}]
if {[llength $missing]} {
  finish
}

# Misses listed as pending, a key and a reason to each row. A key without a colon belongs to one of our
# own scripts and is passed by.
set pending {}
if {[file exists $pending_file]} {
  set channel [open $pending_file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*([^#\s]\S*)\s*(.*)$} $line -> key reason]} {
      lappend pending $key [expr {$reason eq "" ? "no reason given" : $reason}]
    }
  }
  close $channel
  puts "     [expr {[llength $pending] / 2}] rows in $pending_file"
} else {
  puts "     no $pending_file, so no miss is listed"
}

# The first row of the pending file that covers a miss of CHECK:ITEM, as {key reason}, or "" when none does.
# Only '*' is a wildcard in a row's NAME and ITEM, and a NAME also covers the design's variants.
proc listed {check item} {
  foreach {key reason} $::pending {
    set parts [split $key :]
    if {[llength $parts] < 2 || [lindex $parts 1] ne $check} {
      continue
    }
    set row_name [string map {\\ \\\\ \[ \\\[ \] \\\] ? \\?} [lindex $parts 0]]
    set row_item [string map {\\ \\\\ \[ \\\[ \] \\\] ? \\?} [join [lrange $parts 2 end] :]]
    if {![string match $row_name $::design] && ![string match $row_name-* $::design]} {
      continue
    }
    if {$row_item eq "" || [string match $row_item $item]} {
      return [list $key $reason]
    }
  }
  return ""
}

proc judged {check item ok detail} {
  if {!$ok} {
    set row [listed $check $item]
    if {$row ne ""} {
      set ok 1
      set detail "$detail, listed under [lindex $row 0]: [lindex $row 1]"
    }
  }
  result $ok $item $detail
}

# Views and the routed layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
foreach file [kit_liberty SS] {
  read_liberty $file
}
foreach macro $macro_masters {
  read_liberty $kit_dir/$macro.lib
}
set slow_libs [lmap lib [get_libs *] {get_name $lib}]
source $platform/liberty_suppressions.tcl
read_def [dict get $inputs layout]

set block [ord::get_db_block]
set die [$block getDieArea]
set tech [ord::get_db_tech]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]

# Macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set unplaced {}
set outside {}
set off_grid {}
set turned {}
foreach inst $macros {
  if {![$inst isPlaced]} {
    lappend unplaced [name $inst]
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend outside [name $inst]
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend off_grid [name $inst]
  }
  # The memories' LEF draws pins and obstructions for the layers' own directions, so no quarter turns
  if {[$inst getOrient] ni {R0 R180 MX MY}} {
    lappend turned "[name $inst] [$inst getOrient]"
  }
}
set overlapping {}
set overlapped {}
set placed {}
foreach inst $macros {
  if {[$inst isPlaced]} {
    lappend placed $inst
  }
}
for {set i 0} {$i < [llength $placed]} {incr i} {
  set a [[lindex $placed $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $placed]} {incr j} {
    set b [[lindex $placed $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend overlapping "[name [lindex $placed $i]] and [name [lindex $placed $j]]"
      dict set overlapped [lindex $placed $i] 1
      dict set overlapped [lindex $placed $j] 1
    }
  }
}
foreach {item found what} [list \
  macros_placed $unplaced "unplaced" \
  macros_inside $outside "reaching outside the die" \
  macros_on_grid $off_grid "off the manufacturing grid" \
  macros_orientation $turned "turned by a quarter" \
  macros_overlap $overlapping "overlapping another"] {
  set count [llength $found]
  if {$item eq "macros_overlap"} {
    set count [dict size $overlapped]
  }
  set detail "$count of [llength $macros] macros $what"
  if {[llength $found]} {
    append detail ": [join [lrange $found 0 2] {; }][expr {[llength $found] > 3 ? " ..." : ""}]"
  }
  result [expr {[llength $macros] > 0 && [llength $found] == 0}] $item $detail
}

# Supplies
set supply_nets {POWER VDD GROUND VSS}
set astray {}
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {![dict exists $supply_nets $kind]} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    set on [expr {$net eq "NULL" ? "no net" : [name $net]}]
    if {$on ne [dict get $supply_nets $kind]} {
      lappend astray "[name $inst]/[[$iterm getMTerm] getName] on $on"
    }
  }
}
result [expr {$supply_pins > 0 && [llength $astray] == 0}] supply_pins \
  "[llength $astray] of $supply_pins supply pins off VDD and VSS[expr {[llength $astray] ? ": [join [lrange $astray 0 2] {; }]" : ""}]"

foreach {kind net_name} $supply_nets {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    result 0 supply_net_$net_name "no net $net_name"
    continue
  }
  set wires [llength [$net getSWires]]
  set ports [llength [$net getBTerms]]
  result [expr {[$net getSigType] eq $kind && $wires > 0 && $ports > 0}] supply_net_$net_name \
    "[string tolower [$net getSigType]] net, [expr {$wires ? "wired" : "without wires"}], [quantity $ports "block pin"]"
}

# Signal nets with two or more pins and no wire
set unrouted {}
set signal_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  incr signal_nets
  if {[$net getWire] eq "NULL" && [llength [$net getSWires]] == 0} {
    lappend unrouted [name $net]
  }
}
result [expr {$signal_nets > 0 && [llength $unrouted] == 0}] routed_nets \
  "[llength $unrouted] of $signal_nets signal nets without a wire[expr {[llength $unrouted] ? ": [join [lrange $unrouted 0 4] {, }]" : ""}]"

# Router markers
# Each marker is three lines: its rule, the objects involved, and its box with the layer. Any other line
# means the format has changed, and then a count of zero would be wrong, so the report fails instead.
set markers {}
set marker_count 0
set unread {}
set rule ""
set channel [open [dict get $inputs router_report]]
set number 0
while {[gets $channel line] >= 0} {
  incr number
  set line [string trim $line]
  if {$line eq ""} {
    continue
  }
  if {[regexp {^violation type:\s*(.*\S)} $line -> found]} {
    if {$rule ne ""} {
      lappend unread "line $number: the marker before has no box"
    }
    set rule $found
  } elseif {[regexp {^srcs:} $line] && $rule ne ""} {
    continue
  } elseif {[regexp {^bbox = \([^)]*\) - \([^)]*\) on Layer (\S+)$} $line -> layer] && $rule ne ""} {
    dict incr markers rules/$rule/$layer
    incr marker_count
    set rule ""
  } else {
    lappend unread "line $number: $line"
  }
}
close $channel
if {$rule ne ""} {
  lappend unread "the last marker has no box"
}

set logged ""
set channel [open [dict get $inputs route_log]]
foreach line [split [read $channel] \n] {
  regexp {^(?:Route|ECO|Patch): (\d+) violations of the router's rules} $line -> logged
}
close $channel
set report_ok [expr {[llength $unread] == 0 && $logged ne "" && $logged == $marker_count}]
set detail "[quantity $marker_count marker] in [file tail [dict get $inputs router_report]]"
append detail [expr {$logged eq "" ? ", no count in the route log" : ", $logged in the route log"}]
if {[llength $unread]} {
  append detail ", unread [join [lrange $unread 0 2] {; }]"
}
result $report_ok router_report $detail

if {$report_ok} {
  if {$marker_count == 0} {
    result 1 rules "no router markers"
  }
  dict for {item count} $markers {
    judged routing $item 0 [quantity $count marker]
  }
}

# Slack on the extracted parasitics, in each mode at the slow and fast corners
set fast_libs [read_corner FF $macro_masters]
# The SDC's port budgets count from the mean arrival of the built clock tree
set ::clock_tree_built 1
set modes [list func [dict get $inputs func_sdc] shift [dict get $inputs shift_sdc]]
define_scenes $modes [list SS $slow_libs FF $fast_libs]
# Each scene reads the parasitics itself, so that the fast scenes are not timed on another's annotation
set scenes [lmap scene [sta::scenes] {$scene name}]
foreach scene $scenes {
  read_spef -corner $scene [dict get $inputs parasitics]
}

foreach scene $scenes {
  lassign [split $scene _] mode corner
  foreach {side check} {max setup min hold} {
    set paths [find_timing_paths -scenes $scene -path_delay $side -group_path_count 1]
    set item $check/$mode/$corner
    if {[llength $paths] == 0} {
      result 0 $item "no timed path"
      continue
    }
    set worst [lindex [lsort -real -index 0 [lmap path $paths {list [get_property $path slack] $path}]] 0]
    lassign $worst slack path
    set end [get_full_name [get_property $path endpoint]]
    judged slack $item [expr {$slack >= 0}] [format "worst slack %.1f ps at %s" $slack $end]
  }
}

finish
