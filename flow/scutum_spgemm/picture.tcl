# Picture of a layout from its DEF, drawn by OpenROAD's viewer

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x32 fakeram_256x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(LAYOUT_DEF)

# Cells and macros, and the signal wires of a routed layout if asked; no grid or names. Narrower
# pictures leave the cells out.
set wires [expr {[info exists ::env(LAYOUT_WIRES)] && $::env(LAYOUT_WIRES)}]
save_image -width 1400 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option [list Nets/Signal [expr {$wires ? "true" : "false"}]] \
  -display_option {Misc/Instances/Names false} \
  $::env(LAYOUT_PNG)
