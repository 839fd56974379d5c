# Design settings and kit views, read by every stage

set design scutum_spgemm
set build_dir [expr {[info exists ::env(PNR_BUILD)] ? $::env(PNR_BUILD) : "build/pnr"}]
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "build/syn/$design.v"}]
set sdc_func [expr {[info exists ::env(SDC_FUNC)] ? $::env(SDC_FUNC) : "constraints/func.sdc"}]
set sdc_shift [expr {[info exists ::env(SDC_SHIFT)] ? $::env(SDC_SHIFT) : "constraints/shift.sdc"}]
set platform $::env(FLOW_HOME)/platforms/asap7
set flow_dir [file dirname [file dirname [file normalize [info script]]]]

foreach lib [glob $flow_dir/lib/*.tcl] {
  source $lib
}

# Kit views
set vts {L R SL}
set macro_masters {fakeram7_256x32 fakeram_256x64}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vts {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}

# Slow corner only until the clock tree; the SDC and sign-off are in ps and fF. The memories have one
# view, from the build's copies without power tables, whose timing is the kit's.
foreach file [kit_liberty SS] {
  read_liberty $file
}
foreach macro $macro_masters {
  read_liberty [expr {[info exists ::env(KIT_DIR)] ? $::env(KIT_DIR) : "build/kit"}]/$macro.lib
}
source $platform/liberty_suppressions.tcl
set slow_libs [lmap lib [get_libs *] {get_name $lib}]
set modes [list func $sdc_func shift $sdc_shift]

# The weak xp and x1p cells stay out, as in synthesis
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
# The kit's FF RVT Liberty of the simple cells is a later release than its SS and TT files, and its
# XOR2 and XNOR2 cells have two more arcs there (a non-unate arc from each input). The timer cannot
# link those arcs across the corners and passes them by, so hold through them is not timed at FF.
# Repair steps keep them out, as synthesis does; the LVT and SLVT flavours agree at every corner.
set_dont_use {XOR2x1_ASAP7_75t_R XOR2x2_ASAP7_75t_R XNOR2x1_ASAP7_75t_R XNOR2x2_ASAP7_75t_R}
