# Picture of global routing congestion from a DEF, routed again by OpenROAD with the stage's layers and
# capacity. The heat map is filled only in a session with the viewer open, and the viewer then needs the
# area of the picture: without it no file is written.

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x32 fakeram_256x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(LAYOUT_DEF)

source [file join [file dirname [info script]] routing_layers.tcl]
global_route -allow_congestion

# Heat map over the macros, nothing else
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
gui::set_heatmap Routing rebuild

set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}}]
save_image -area $area -resolution 0.25 [file normalize $::env(LAYOUT_PNG)]
exit
