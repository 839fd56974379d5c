# Global routing, timing on its parasitics and incremental repair

source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/4_cts.odb
set fast_libs [read_corner FF $macro_masters]
set ::clock_tree_built 1
define_scenes $modes [list slow $slow_libs fast $fast_libs]
source $platform/setRC.tcl

source [file join [file dirname [info script]] routing_layers.tcl]

global_route -congestion_report_file $build_dir/5_1_groute.congestion.rpt -verbose
estimate_parasitics -global_routing
report_placement "Global route, before repair" {max min}

# Repair on the routed estimate, both corners and modes
set setup_margin 5
set hold_margin 5
global_route -start_incremental
repair_design
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/5_1_groute.congestion.rpt
check_placement

# Overflow left, by direction, from the report's gcell edges
set overflow {Horizontal {0 0} Vertical {0 0}}
if {[file exists $build_dir/5_1_groute.congestion.rpt]} {
  set report [open $build_dir/5_1_groute.congestion.rpt]
  while {[gets $report line] >= 0} {
    if {[regexp {violation type: (\w+) congestion} $line -> direction]} {
      set kind $direction
    } elseif {[regexp {congestion:(\d+)} $line -> tracks]} {
      lassign [dict get $overflow $kind] edges total
      dict set overflow $kind [list [incr edges] [incr total $tracks]]
    }
  }
  close $report
}
dict for {direction figures} $overflow {
  puts [format "Global route: %s overflow of %d tracks on %d gcell edges" [string tolower $direction] {*}[lreverse $figures]]
}

estimate_parasitics -global_routing
report_placement "Global route" {max min}
report_design_area
write_paths $build_dir/5_1_groute.paths.txt {max min}

write_db $build_dir/5_1_groute.odb
write_def $build_dir/5_1_groute.def
