# Share of SLVT standard cells in a gate netlist, against the cap and the base revision's aim

set usage "usage: tclsh check_vt.tcl \[-aim PERCENT|none\] NETLIST"
set cap 35.0
set aim 25.0
if {[lindex $argv 0] eq "-aim"} {
  set aim [lindex $argv 1]
  set argv [lrange $argv 2 end]
}
if {[llength $argv] != 1 || ($aim ne "none" && ![string is double -strict $aim])} {
  puts stderr $usage
  exit 2
}
set netlist [lindex $argv 0]
set failures 0

proc result {ok item detail} {
  puts [format "%-4s %-14s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
  if {!$ok} {
    incr ::failures
  }
}

proc finish {} {
  puts "check_vt: $::failures failed"
  exit [expr {$::failures ? 1 : 0}]
}

if {![file readable $netlist]} {
  result 0 netlist "no netlist $netlist"
  finish
}

# Instances by master, from each instance's first line
set keywords {module endmodule input output inout wire reg assign supply0 supply1 tri}
set counts {LVT 0 RVT 0 SLVT 0}
set physical 0
set macros 0
set unknown {}
set channel [open $netlist]
while {[gets $channel line] >= 0} {
  if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> master]} {
    continue
  }
  if {$master in $keywords} {
    continue
  }
  # Fill, decap and tap cells hold no logic and stay out of the share
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    incr physical
  } elseif {[string match fakeram* $master]} {
    incr macros
  } elseif {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} {
    dict incr counts [dict get {L LVT R RVT SL SLVT} $flavour]
  } else {
    dict incr unknown $master
  }
}
close $channel

set total [tcl::mathop::+ {*}[dict values $counts]]
set shares [dict map {flavour count} $counts {expr {100.0 * $count / max(1, $total)}}]
puts "     $total standard cells: [join [lmap {flavour share} $shares {format "%s %.1f%%" $flavour $share}] {, }];\
  not counted: $physical fill, decap and tap cells, $macros [expr {$macros == 1 ? "macro" : "macros"}]"

if {[dict size $unknown]} {
  result 0 masters "[dict size $unknown] masters are neither kit cells nor macros: [join [lrange [dict keys $unknown] 0 4] {, }]"
} else {
  result 1 masters "every master is a kit cell or a macro"
}
if {$total == 0} {
  result 0 slvt_cap "no standard cells in $netlist"
  finish
}

set slvt [dict get $shares SLVT]
result [expr {$slvt <= $cap}] slvt_cap [format "SLVT %.1f%% of %d standard cells, at most %.0f%%" $slvt $total $cap]
if {$aim ne "none"} {
  # The base revision keeps this headroom under the cap, so that the clock ECO has cells to swap
  result [expr {$slvt <= $aim}] slvt_base_aim [format "SLVT %.1f%%, against the base revision's aim of at most %.0f%%" $slvt $aim]
}

finish
