# Floorplan targets of the compact derivative, read by the floorplan check in place of the base's

set utilization_target 64.5
set die_area_limit 60410
set orientations {R0 MY MX R180}
set region_density_limit 55.0
set pin_pitch_tracks 2
