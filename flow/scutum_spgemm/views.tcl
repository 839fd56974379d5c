# Hand-off views of the routed block at one corner; the slow session also writes the common views

set design scutum_spgemm
set build_dir [expr {[info exists ::env(PNR_BUILD)] ? $::env(PNR_BUILD) : "build/pnr"}]
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]
set kit_dir [expr {[info exists ::env(KIT_DIR)] ? $::env(KIT_DIR) : "build/kit"}]
set sdc_func [expr {[info exists ::env(SDC_FUNC)] ? $::env(SDC_FUNC) : "constraints/func.sdc"}]
set corner $::env(VIEWS_CORNER)
set common [expr {[info exists ::env(VIEWS_COMMON)] && $::env(VIEWS_COMMON)}]
set platform $::env(FLOW_HOME)/platforms/asap7
set flow_dir [file dirname [file dirname [file normalize [info script]]]]

foreach lib [glob $flow_dir/lib/*.tcl] {
  source $lib
}

# Our own check of the views. A view that fails it is removed and the session stops, so that make
# redoes the view and no bad one is handed over.
proc check_views {args} {
  set script [file join [file dirname $::flow_dir] scripts check_views.tcl]
  set failed [catch {exec tclsh $script {*}$args 2>@1} report]
  foreach line [split $report \n] {
    if {$line ne "" && $line ne "child process exited abnormally"} {
      puts "Views: $line"
    }
  }
  if {$failed} {
    file delete [lindex $args 1]
    exit 1
  }
}

read_db $build_dir/5_route.odb

# Abstract and netlist
# They are written ahead of extraction, which drops the router's patches from the design. The
# abstract's supply pins must be those of the routed DEF, on M8 and M9, because a top joins its grid
# on either layer.
if {$common} {
  write_abstract_lef -edge_detail 2 $views_dir/$design.lef
  write_verilog -remove_cells {TAPCELL* FILLER*} $views_dir/$design.v
  check_views pins $views_dir/$design.lef $build_dir/5_route.def M8 M9
}

# One corner's Liberty: with several corners loaded, every model gets the slow clock-to-output
set kit_corner [dict get {slow SS fast FF typical TT} $corner]
foreach file [kit_liberty $kit_corner] {
  read_liberty $file
}
foreach macro {fakeram7_256x32 fakeram_256x64} {
  read_liberty $kit_dir/$macro.lib
}
source $platform/liberty_suppressions.tcl

# The SDC without the ports' driving cells, which the model would count into every arc
set ::env(SDC_DRIVING_CELL) 0
set ::clock_tree_built 1
define_scenes [list func $sdc_func] [list $corner [lmap lib [get_libs *] {get_name $lib}]]

# Parasitics
# The kit has one set of extraction rules for every corner, so the slow session extracts and the
# other corners read its SPEF.
set spef $views_dir/$design.spef
if {$common} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
}
read_spef $spef

# Slack at this corner
foreach side {max min} {
  foreach {scene clock slack} [clock_slacks $side] {
    puts [format "Views: worst %s slack %s %s %.1f ps" [dict get {max setup min hold} $side] $scene $clock $slack]
  }
}

# Reset bounds
# The model writer leaves out exceptions with -to, so the model has no bound from a reset to op_tready,
# res_tvalid or irq. It keeps their arcs, without the OCV derate, and a top times them against bounds
# of its own. We print each delay as the block's timer sees it, and check the model's arcs below.
set reset_arcs {core_rst_n:op_tready core_rst_n:res_tvalid fabric_rst_n:irq}
foreach arc $reset_arcs {
  lassign [split $arc :] from to
  set path [find_timing_paths -from [get_ports $from] -to [get_ports $to] -path_delay max -scene func_$corner]
  if {[llength $path] != 1} {
    puts "Views: no timed path from $from to $to"
    exit 1
  }
  set arrival [get_property $path arrival]
  puts [format "Views: reset arc %s %s to %s %.1f ps, required %.1f ps" $corner $from $to $arrival \
    [expr {$arrival + [get_property $path slack]}]]
}

# Timing model
set model $views_dir/${design}_$corner.lib
write_timing_model -scene func_$corner -library_name ${design}_$corner -cell_name $design $model

# The model states the typical voltage and temperature at every corner: we give it those of the
# corner's cell libraries, so that a top reads the conditions that its timing holds at.
set cells [open [lsearch -inline [kit_liberty $kit_corner] *SEQ_RVT*]]
set header [read $cells 16384]
close $cells
regexp {voltage_map \(VDD, ([0-9.]+)\)} $header -> voltage
regexp {nom_temperature : ([0-9.-]+)} $header -> temperature
set file [open $model]
set text [read $file]
close $file
regsub {nom_voltage : [0-9.]+;} $text "nom_voltage : $voltage;" text
regsub {nom_temperature : [0-9.-]+;} $text "nom_temperature : $temperature;" text
regsub {voltage_map\("VDD", [0-9.]+\);} $text "voltage_map(\"VDD\", $voltage);" text
set file [open $model w]
puts -nonewline $file $text
close $file
puts "Views: $corner model at $voltage V and $temperature C"
check_views arcs $model {*}$reset_arcs

# Constraints as read
if {$common} {
  write_sdc -mode func $views_dir/$design.sdc
}
