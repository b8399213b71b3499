# cbfp_array scan flops and outline, before the floorplan is made

source $::env(PROJECT_DIR)/flow/lib/scan.tcl

replace_with_scan_flops scan_en

# Outline
#
# Four columns of four tiles in R0 on a pitch of the tile plus a channel of
# at most 10 um, a control column of about 30 um west of the array and a
# strip of about 12 um south of it, all inside a 1.08 um margin. With the
# plan's 70 x 67 um tile this gives about 350 x 320 um. Tile places are
# multiples of 0.432 um in x and 2.16 um in y from the die's corner, so each
# tile's M4 and M5 pin tracks lie on the top's tracks and its rows on the
# top's rows.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tile [[ord::get_db] findMaster cbfp_tile]
set ::tile_width [expr {[$tile getWidth] / double($dbu)}]
set ::tile_height [expr {[$tile getHeight] / double($dbu)}]
set margin 1.08
set channel 10.0
set control_width 30.0
set strip_height 12.0

set ::column_pitch [expr {0.432 * floor(($::tile_width + $channel) / 0.432)}]
set ::row_pitch [expr {2.16 * floor(($::tile_height + $channel) / 2.16)}]
set ::array_x [expr {0.432 * ceil(($margin + $control_width) / 0.432)}]
set ::array_y [expr {2.16 * ceil(($margin + $strip_height) / 2.16)}]
set width [expr {$::array_x + 3 * $::column_pitch + $::tile_width + $margin}]
set height [expr {$::array_y + 3 * $::row_pitch + $::tile_height + $margin}]

set ::env(DIE_AREA) [list 0 0 $width $height]
set ::env(CORE_AREA) [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
puts [format "Array outline %.3f x %.3f um, tile %.3f x %.3f um, pitch %.3f x %.3f um, channels %.3f and %.3f um" \
  $width $height $::tile_width $::tile_height $::column_pitch $::row_pitch \
  [expr {$::column_pitch - $::tile_width}] [expr {$::row_pitch - $::tile_height}]]
