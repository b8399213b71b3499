# cbfp_tile scan flops and outline, before the floorplan is made

source $::env(PROJECT_DIR)/flow/lib/scan.tcl

# Scan flops go in first, so that the outline counts their area.
replace_with_scan_flops scan_en

# Outline
#
# The core holds the cells at 57% utilization and the die is 1.05 wide to
# 1 high, with a margin m = 1.08 um (four rows) all round for the pins:
#   (w - 2m) (h - 2m) = A / 0.57 and w = 1.05 h
# The plan's 22,000 cells of about 2,700 um2 give 4,740 um2 of core, so about
# 70 x 67 um. Width is rounded to 0.432 um and height to 2.16 um, so that the
# tile's sites, rows and M4 and M5 tracks fall on the array's grid wherever
# the array places it on that pitch.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set utilization 0.57
set ratio 1.05
set margin 1.08
set core_area [expr {$cell_area / $utilization}]

set linear [expr {2 * $margin * ($ratio + 1)}]
set constant [expr {4 * $margin * $margin - $core_area}]
set height [expr {($linear + sqrt($linear * $linear - 4 * $ratio * $constant)) / (2 * $ratio)}]
set width [expr {$ratio * $height}]
set height [expr {2.16 * round($height / 2.16)}]
set width [expr {0.432 * round($width / 0.432)}]

set ::env(DIE_AREA) [list 0 0 $width $height]
set ::env(CORE_AREA) [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
puts [format "Tile outline %.3f x %.3f um for %.1f um2 of cells, core utilization %.1f%%" \
  $width $height $cell_area [expr {100 * $cell_area / (($width - 2 * $margin) * ($height - 2 * $margin))}]]
