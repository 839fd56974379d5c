# Power grid: rails, M5 and M6 over cells and macros, M7, and the die's M8 and M9 grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

define_pdn_grid -name core -pins {M8 M9}

# Rails, doubled on M2 for the via stack
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# M5 crosses the macros' M4 supply stripes
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504

# M7 and M8 at half pitch over the engines, which draw most of the current
set m7_pitch 10.8
set m7_west [expr {int($engine_x0 / $m7_pitch)}]
set m7_east [expr {int(($core_width - $engine_x0) / ($m7_pitch / 2))}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch $m7_pitch -offset 2.7 -number_of_straps $m7_west
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch [expr {$m7_pitch / 2}] \
  -offset [expr {$engine_x0 + 1.35}] -number_of_straps $m7_east

set m8_pitch 20.0
set engine_row_height [expr {2 * $macro_rows_height}]
set m8_engine [expr {int($engine_row_height / ($m8_pitch / 2))}]
set m8_middle_offset [expr {1.0 + $m8_engine * $m8_pitch / 2}]
set m8_north_offset [expr {$core_height - $engine_row_height + 1.0}]
set m8_middle [expr {int(($m8_north_offset - $m8_middle_offset) / $m8_pitch)}]
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch [expr {$m8_pitch / 2}] -offset 1.0 -number_of_straps $m8_engine
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch $m8_pitch -offset $m8_middle_offset -number_of_straps $m8_middle
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch [expr {$m8_pitch / 2}] -offset $m8_north_offset \
  -number_of_straps $m8_engine

# Die grid: each rail on a 40 um pitch under the bumps
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 40.0 -offset 10.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macros join the straps above through their M4 stripes
define_pdn_grid -name macros -macro -cells {fakeram.*} -halo {1.08 0.54}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
