# Macro placement: operand banks stacked two high in the west, run banks in two engine rows east

set bank_width [um [[[ord::get_db] findMaster fakeram7_256x32] getWidth]]
set run_width [um [[[ord::get_db] findMaster fakeram_256x64] getWidth]]
set macro_height [um [[[ord::get_db] findMaster fakeram_256x64] getHeight]]
set row_height [um [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]]
set macro_rows_height [expr {ceil($macro_height / $row_height) * $row_height}]

# Operand banks: each set fills three columns of two banks, set 0 in the north macro rows and set 1 in
# the south ones. Columns 0 and 1 face each other across a channel and hold the A banks; column 2
# holds the B banks and faces east, onto a channel of its own that opens into the spine.
set op_channel 9.72
set op_back_gap 1.08
set op_columns [list \
  0 MY \
  [expr {$bank_width + $op_channel}] R0 \
  [expr {2 * $bank_width + $op_channel + $op_back_gap}] MY]
set op_region_width [expr {3 * $bank_width + 2 * $op_channel + $op_back_gap}]

# Stacks of two banks: the outer bank lies against the core edge, moved inwards by whole rows until its
# pins meet the tracks, and the inner bank goes a macro row further in from where the outer one ended
# up, so the two never overlap
set stacks {}
proc place_stack {inst x orientation north outer key} {
  global stacks core_height macro_rows_height
  set core_y0 [[[ord::get_db_block] getCoreArea] yMin]
  if {$outer} {
    set y [expr {$north ? $core_height - $macro_rows_height : 0.0}]
  } else {
    set outer_y [dict get $stacks $key]
    set y [expr {$north ? $outer_y - $macro_rows_height : $outer_y + $macro_rows_height}]
  }
  place_bank $inst $x $y $orientation [expr {$north ? -1 : 1}]
  dict set stacks $key [um [expr {[[$inst getBBox] yMin] - $core_y0}]]
}

set operand_banks {}
foreach inst [block_insts fakeram7_256x32 g_set*] {
  regexp {g_set\[(\d+)\]\.g_([ab])_bank\[(\d+)\]} [plain_name $inst] -> operand_set kind index
  set column [expr {$kind eq "a" ? $index % 2 : 2}]
  set outer [expr {$kind eq "a" ? $index < 2 : $index == 0}]
  lassign [lrange $op_columns [expr {2 * $column}] [expr {2 * $column + 1}]] x orientation
  lappend operand_banks [list $outer $inst $x $orientation [expr {$operand_set == 0}] "set $operand_set $column"]
}
foreach bank [lsort -integer -decreasing -index 0 $operand_banks] {
  lassign $bank outer inst x orientation north key
  place_stack $inst $x $orientation $north $outer $key
}

# Run banks as in the base: region 0 (banks 0, 1) west of the engine's channel and region 1 (banks 2,
# 3) east of it, banks 0 and 2 against the core edge. The packer column at the east edge keeps its
# 10.8 um, and the rest of the width goes to the channels.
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
if {$spare < $packer_column} {
  error [format "the engines and the packer column need %.1f um more core width" [expr {$packer_column - $spare}]]
}
set engine_channel [expr {$least_channel + ($spare - $packer_column) / $engines_per_row}]
set engine_pitch [expr {2 * $run_width + $engine_channel + $engine_back_gap}]
puts [format "Floorplan: operand region %.2f um, engine pitch %.2f um, channel %.2f um" $op_region_width $engine_pitch $engine_channel]

set run_banks {}
foreach inst [block_insts fakeram_256x64 g_engine*] {
  regexp {g_engine\[(\d+)\]\.u_engine\.g_bank\[(\d+)\]} [plain_name $inst] -> engine bank
  set north [expr {$engine < $engines_per_row}]
  set x [expr {$engine_x0 + ($engine % $engines_per_row) * $engine_pitch}]
  if {$bank >= 2} {
    set x [expr {$x + $run_width + $engine_channel}]
  }
  set outer [expr {$bank % 2 == 0}]
  lappend run_banks [list $outer $inst $x [expr {$bank >= 2 ? "R0" : "MY"}] $north "engine $engine [expr {$bank / 2}]"]
}
foreach bank [lsort -integer -decreasing -index 0 $run_banks] {
  lassign $bank outer inst x orientation north key
  place_stack $inst $x $orientation $north $outer $key
}
