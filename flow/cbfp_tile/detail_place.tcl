# cbfp_tile before detailed placement: spare cells

source $::env(PROJECT_DIR)/flow/lib/spares.tcl

# One group to about 20 x 20 um of the core, on a grid of equal cells
#
# A group of every spare cell would take 1.7 um2, and twelve of them 0.45
# points of the tile's utilization band. So two kinds of about 1 um2
# alternate like a chessboard, and every group has the other kind beside
# it: one with the flop and the strong buffer (1.02 um2), one with the
# wider logic (1.05 um2). BUFx16f is the strong buffer because at SS it
# drives 60 loads of 0.6 fF and about 100 um of wire within the clock's
# 60 ps slew, where BUFx12 reaches 60 ps at 40 fF.
set sequential {tie_low TIELOx1 inv_x1 INVx1 buf_x2 BUFx2 nand2 NAND2x1 ao21 AO21x1 buf_x16 BUFx16f flop SDFHx1}
set logic {tie_low TIELOx1 inv_x4 INVx4 buf_x2 BUFx2 nand2 NAND2x1 nor2 NOR2x1 and2 AND2x2 or2 OR2x2 ao21 AO21x1
  aoi22 AOI22x1 oai22 OAI22x1 ao32 AO32x1}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set width [expr {[$core dx] / double($dbu)}]
set height [expr {[$core dy] / double($dbu)}]
set groups [expr {int(ceil($width * $height / 400.0))}]
set columns [expr {int(ceil(sqrt($groups * $width / $height)))}]
set rows [expr {int(ceil(double($groups) / $columns))}]

set number 0
set cells 0
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns && $number < $groups} {incr column} {
    set x [expr {[$core xMin] / double($dbu) + ($column + 0.5) * $width / $columns}]
    set y [expr {[$core yMin] / double($dbu) + ($row + 0.5) * $height / $rows}]
    incr cells [place_spare_group $number $x $y [expr {($row + $column) % 2 ? $logic : $sequential}]]
    puts [format "Spare group %d at %.1f, %.1f um" $number $x $y]
    incr number
  }
}
puts "Spare cells: $cells in $number groups"
