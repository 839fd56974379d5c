# Timing of a routed database on its extracted parasitics, at the period that CORE_PERIOD sets: the
# failing endpoints of every mode at the slow and fast corners, for the ECO's plan and closure record

source [file join [file dirname [info script]] setup.tcl]

set report_dir $::env(ECO_REPORT_DIR)
file mkdir $report_dir

read_db $build_dir/5_route.odb
set fast_libs [read_corner FF $macro_masters]
set ::clock_tree_built 1
define_scenes $modes [list slow $slow_libs fast $fast_libs]
source $platform/setRC.tcl
read_spef $build_dir/5_route.spef

# Failing endpoints
# One line an endpoint: scene, side, clock group, slack, start and end pins, and whether a port is
# at either end.
set failing [open $report_dir/failing.tsv w]
puts $failing "scene\tside\tgroup\tslack_ps\tstart\tend"
foreach scene [scene_names] {
  foreach side {max min} {
    set paths [find_timing_paths -scenes $scene -path_delay $side -slack_max 0 -sort_by_slack \
      -unique_paths_to_endpoint -group_path_count 100000 -endpoint_path_count 1]
    set tns 0.0
    set worst ""
    foreach path $paths {
      set slack [get_property $path slack]
      set tns [expr {$tns + $slack}]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      set start [get_full_name [get_property $path startpoint]]
      set end [get_full_name [get_property $path endpoint]]
      set group [get_name [get_property $path endpoint_clock]]
      puts $failing [format "%s\t%s\t%s\t%.1f\t%s\t%s" $scene $side $group $slack $start $end]
    }
    puts [format "ECO timing: %s %s failing endpoints %d, WNS %s ps, TNS %.1f ps" $scene \
      [dict get {max setup min hold} $side] [llength $paths] [expr {$worst eq "" ? "none" : [format %.1f $worst]}] $tns]
  }
}
close $failing

# Port paths apart, and the endpoints that meet by less than 10 ps
foreach scene [scene_names] {
  foreach side {max min} {
    set figures {}
    foreach {kind option} [list inputs [list -from [all_inputs]] outputs [list -to [all_outputs]]] {
      set paths [find_timing_paths -scenes $scene -path_delay $side {*}$option -group_path_count 1]
      lappend figures $kind [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
    }
    set near [find_timing_paths -scenes $scene -path_delay $side -slack_max 10 -unique_paths_to_endpoint \
      -group_path_count 100000 -endpoint_path_count 1]
    puts [format "ECO timing: %s %s worst from inputs %s ps, to outputs %s ps, %d endpoints under 10 ps" $scene \
      [dict get {max setup min hold} $side] {*}[dict values $figures] [llength $near]]
  }
}

# Worst slack of each clock, failing or not
foreach side {max min} {
  foreach {scene clock slack} [clock_slacks $side] {
    puts [format "ECO timing: worst %s slack %s %s %.1f ps" [dict get {max setup min hold} $side] $scene $clock $slack]
  }
}

# The worst full paths, for the record
write_paths $report_dir/paths.txt {max min}
