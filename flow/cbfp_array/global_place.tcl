# cbfp_array before global placement: the R entry register's column copies

# Each column's copy of the R entry register (rtl/cbfp_exponent.sv) drives
# the ctl_ pins on the west edges of that column's four tiles. Left to
# global placement, the copies of a trial spread from the control column to
# the south strip, up to 250 um from their tiles. Each copy goes to the
# channel west of its column, level with the middle of its tiles' ctl_shift
# pins, one flop a row, and stays there through global placement and
# repair. Detailed placement then takes them as any other cell
# (flow/cbfp_array/detail_place.tcl).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# west edge of each column and east edge of the column before it, and the
# ctl_shift pins of each column's tiles
set west {}
set east {}
set pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]
      || ![regexp {g_column\\?\[(\d)\\?\]} [$inst getName] -> column]} {
    continue
  }
  dict set west $column [[$inst getBBox] xMin]
  dict set east $column [[$inst getBBox] xMax]
  set box [[$inst findITerm {ctl_shift[0]}] getBBox]
  dict lappend pins $column [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the copies' flops by column, in name order
set copies {}
foreach inst [$block getInsts] {
  if {[regexp {^exponent/g_column\\?\[(\d)\\?\]\.copy_} [$inst getName] -> column]} {
    dict set copies $column [$inst getName] $inst
  }
}

set placed 0
foreach column [lsort [dict keys $west]] {
  if {![dict exists $copies $column]} {
    error "global_place.tcl: no R entry copy found for column $column"
  }
  if {$column == 0} {
    set x [expr {[dict get $west 0] - 5 * $dbu}]
  } else {
    set x [expr {([dict get $east [expr {$column - 1}]] + [dict get $west $column]) / 2}]
  }
  set y_pins [dict get $pins $column]
  set y [expr {([tcl::mathfunc::min {*}$y_pins] + [tcl::mathfunc::max {*}$y_pins]) / 2}]
  set flops [dict get $copies $column]
  set y [expr {$y - [dict size $flops] / 2 * $row_height}]
  foreach name [lsort [dict keys $flops]] {
    set inst [dict get $flops $name]
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
    $inst setPlacementStatus FIRM
    set y [expr {$y + $row_height}]
    incr placed
  }
}
puts "R entry copies placed by their columns: $placed flops"
