# Detailed routing, antennas, fill and the routed views

source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/5_1_groute.odb
set fast_libs [read_corner FF $macro_masters]
set ::clock_tree_built 1
define_scenes $modes [list slow $slow_libs fast $fast_libs]
source $platform/setRC.tcl

# Detailed routing on the global routes' layers
set started [clock seconds]
detailed_route \
  -output_drc $build_dir/5_route.drc.rpt \
  -bottom_routing_layer M2 \
  -top_routing_layer M7 \
  -verbose 1
puts "Route: detailed routing took [expr {[clock seconds] - $started}] s"

# Antennas
# The router cures what it finds as it ends, so a repair here is a second pass over what is left.
set antennas [check_antennas -report_file $build_dir/5_route.antenna.rpt]
if {$antennas > 0} {
  repair_antennas -jumper_only
  detailed_route -output_drc $build_dir/5_route.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  set antennas [check_antennas -report_file $build_dir/5_route.antenna.rpt]
}
puts "Route: $antennas nets break the antenna rules"

# Fill every row around the taps, each gap with spacers of its neighbours' threshold voltage. Spacers
# only: their one shape is the rail, so they cannot come too close to the routed wires, as decap cells can.
filler_placement [concat {*}[lmap vt $vts {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
global_connect
check_placement

set violations 0
set report [open $build_dir/5_route.drc.rpt]
while {[gets $report line] >= 0} {
  if {[string match "violation type*" [string trim $line]]} {
    incr violations
  }
}
close $report
puts "Route: $violations violations of the router's rules"

# The DEF and database first: extraction drops the router's patches from the design it works on
write_db $build_dir/5_route.odb
write_def $build_dir/5_route.def
write_verilog -remove_cells {TAPCELL* FILLER*} $build_dir/5_route.v

# Timing on extracted parasitics; the kit has one set of rules for every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/5_route.spef
read_spef $build_dir/5_route.spef
report_placement Route {max min}
report_design_area
write_paths $build_dir/5_route.paths.txt {max min}
