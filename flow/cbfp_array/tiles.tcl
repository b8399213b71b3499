# cbfp_array tiles, keep-outs and pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Tiles
#
# Lane 4c + r is the tile in column c and row r, row 0 to the south; the
# instance names carry c and r.
set tiles 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "cbfp_tile"} {
    continue
  }
  if {![regexp {g_column\\?\[(\d)\\?\]\.g_row\\?\[(\d)\\?\]} [$inst getName] -> column row]} {
    error "tile [$inst getName] has no column and row in its name"
  }
  set x [expr {$::array_x + $column * $::column_pitch}]
  set y [expr {$::array_y + $row * $::row_pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  incr tiles
}
if {$tiles != 16} {
  error "found $tiles tiles, not 16"
}

# Keep-outs
#
# Channels carry the broadcast control, the lane counts, the clock and the
# supplies. Soft blockages keep the top's logic out of them during global
# placement, so it gathers in the control column and the south strip, while
# repeaters can still be placed there.
set array_top [expr {$::array_y + 3 * $::row_pitch + $::tile_height}]
set array_right [expr {$::array_x + 3 * $::column_pitch + $::tile_width}]
set die [$block getDieArea]
for {set column 0} {$column < 4} {incr column} {
  set left [expr {$::array_x + $column * $::column_pitch + $::tile_width}]
  set right [expr {$column < 3 ? $::array_x + ($column + 1) * $::column_pitch : [$die xMax] / double($dbu)}]
  create_blockage -region [list $left $::array_y $right $array_top] -soft
}
for {set row 0} {$row < 4} {incr row} {
  set bottom [expr {$::array_y + $row * $::row_pitch + $::tile_height}]
  set top [expr {$row < 3 ? $::array_y + ($row + 1) * $::row_pitch : [$die yMax] / double($dbu)}]
  create_blockage -region [list $::array_x $bottom $array_right $top] -soft
}

source $::env(PROJECT_DIR)/flow/cbfp_array/pins.tcl
