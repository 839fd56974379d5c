# Macro placement: operand banks west, run banks in two engine rows east

set bank_width [um [[[ord::get_db] findMaster fakeram7_256x32] getWidth]]
set run_width [um [[[ord::get_db] findMaster fakeram_256x64] getWidth]]
set macro_height [um [[[ord::get_db] findMaster fakeram_256x64] getHeight]]
set row_height [um [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]]
set macro_rows_height [expr {ceil($macro_height / $row_height) * $row_height}]

# Operand banks: facing pairs, set 0 in the north row and set 1 in the south row, both against the core
# edge. The register file sits in the south row's channels, beside its pins.
set op_channel 9.72
set op_back_gap 1.08

set pair_pitch [expr {2 * $bank_width + $op_channel + $op_back_gap}]
set op_region_width [expr {3 * $pair_pitch - $op_back_gap}]

foreach inst [block_insts fakeram7_256x32 g_set*] {
  regexp {g_set\[(\d+)\]\.g_([ab])_bank\[(\d+)\]} [plain_name $inst] -> operand_set kind index
  set slot [expr {$kind eq "a" ? $index : 4 + $index}]
  set x [expr {($slot / 2) * $pair_pitch + ($slot % 2) * ($bank_width + $op_channel)}]
  set y [expr {$operand_set == 0 ? $core_height - $macro_rows_height : 0}]
  place_bank $inst $x $y [expr {$slot % 2 ? "R0" : "MY"}] [expr {$operand_set == 0 ? -1 : 1}]
}

# Run banks: region 0 (banks 0, 1) west of the engine's channel and region 1 (banks 2, 3) east of it,
# banks 0 and 2 against the core edge. Channels are at least 29 um wide; width to spare goes first to a
# column for the packer at the east edge, up to 10.8 um, and the rest is shared by the channels.
set engine_back_gap 1.08
set spine_width 4.32
set least_channel 29.16
set packer_column 10.8

set engines {}
foreach inst [block_insts fakeram_256x64 g_engine*] {
  regexp {g_engine\[(\d+)\]} [plain_name $inst] -> engine
  if {$engine ni $engines} {
    lappend engines $engine
  }
}
set engines_per_row [expr {([llength $engines] + 1) / 2}]
set engine_x0 [expr {$op_region_width + $spine_width}]
set spare [expr {$core_width - $engine_x0 + $engine_back_gap - $engines_per_row * (2 * $run_width + $least_channel + $engine_back_gap)}]
if {$spare < 0} {
  error [format "the engines need %.1f um more core width" [expr {-$spare}]]
}
set east_column [expr {min($spare, $packer_column)}]
set engine_channel [expr {$least_channel + ($spare - $east_column) / $engines_per_row}]
set engine_pitch [expr {2 * $run_width + $engine_channel + $engine_back_gap}]
puts [format "Floorplan: engine pitch %.2f um, channel %.2f um" $engine_pitch $engine_channel]

foreach inst [block_insts fakeram_256x64 g_engine*] {
  regexp {g_engine\[(\d+)\]\.u_engine\.g_bank\[(\d+)\]} [plain_name $inst] -> engine bank
  set north [expr {$engine < $engines_per_row}]
  set x [expr {$engine_x0 + ($engine % $engines_per_row) * $engine_pitch}]
  if {$bank >= 2} {
    set x [expr {$x + $run_width + $engine_channel}]
  }
  set outer [expr {$bank % 2 == 0}]
  if {$north} {
    set y [expr {$core_height - ($outer ? 1 : 2) * $macro_rows_height}]
  } else {
    set y [expr {($outer ? 0 : 1) * $macro_rows_height}]
  }
  place_bank $inst $x $y [expr {$bank >= 2 ? "R0" : "MY"}] [expr {$north ? -1 : 1}]
}
