# cbfp_array before detailed placement

# The R entry register's copies, fixed by their columns through global
# placement and repair (flow/cbfp_array/global_place.tcl), are legalized
# like any other cell from here on.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^exponent/g_column\\?\[\d\\?\]\.copy_} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "R entry copies released for legalization: $released flops"

# Spare cells
#
# The top's own cells stand in the control column west of the tiles and in
# the strip south of them. Every 25 um along each gets a group, and one more
# for each 100 registers that global placement put there, so the groups
# gather beside the bus registers and the sequencer. A group carries the
# counter clear ECO's AO32x1, NAND3x1 and AND2x4 beside the tile's mix.
source $::env(PROJECT_DIR)/flow/lib/spares.tcl
set spare_cells {tie_low TIELOx1 tie_high TIEHIx1 inv_x1 INVx1 inv_x4 INVx4 buf_x2 BUFx2 buf_x16 BUFx16f
  nand2 NAND2x1 nor2 NOR2x1 and2 AND2x2 or2 OR2x2 ao21 AO21x1 aoi22 AOI22x1 oai22 OAI22x1 ao32 AO32x1
  nand3 NAND3x1 and2_x4 AND2x4 flop SDFHx1}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set array_west inf
set array_south inf
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set array_west [expr {min($array_west, [[$inst getBBox] xMin])}]
    set array_south [expr {min($array_south, [[$inst getBBox] yMin])}]
  }
}

# column and strip as x, y, width and height in DBU
set areas [list \
  [list [$core xMin] [$core yMin] [expr {$array_west - [$core xMin]}] [expr {[$core yMax] - [$core yMin]}]] \
  [list $array_west [$core yMin] [expr {[$core xMax] - $array_west}] [expr {$array_south - [$core yMin]}]]]
set number 0
foreach area $areas {
  lassign $area left bottom width height
  set upright [expr {$height > $width}]
  set length [expr {$upright ? $height : $width}]
  set segments [expr {int(ceil($length / (25.0 * $dbu)))}]
  set step [expr {$length / double($segments)}]
  set registers [lrepeat $segments 0]
  foreach inst [$block getInsts] {
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x < $left || $x >= $left + $width || $y < $bottom || $y >= $bottom + $height} {
      continue
    }
    set segment [expr {int(($upright ? $y - $bottom : $x - $left) / $step)}]
    lset registers $segment [expr {[lindex $registers $segment] + 1}]
  }
  for {set segment 0} {$segment < $segments} {incr segment} {
    set groups [expr {1 + [lindex $registers $segment] / 100}]
    for {set group 0} {$group < $groups} {incr group} {
      set along [expr {($segment + ($group + 0.5) / $groups) * $step}]
      if {$upright} {
        set x [expr {($left + $width / 2.0) / $dbu}]
        set y [expr {($bottom + $along) / $dbu}]
      } else {
        set x [expr {($left + $along) / $dbu}]
        set y [expr {($bottom + $height / 2.0) / $dbu}]
      }
      place_spare_group $number $x $y $spare_cells
      puts [format "Spare group %d at %.1f, %.1f um beside %d registers" $number $x $y [lindex $registers $segment]]
      incr number
    }
  }
}
puts "Spare groups: $number"
