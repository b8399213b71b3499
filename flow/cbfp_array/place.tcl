# cbfp_array after detailed placement

# Registers out of the channels
#
# The channels' keep-outs are soft, and global placement still left five
# result registers in the column channels beside the tiles' lane_sat pins,
# far from their clock buffers: 185 ps of clock slew and 66 ps of port skew
# in array-route-2. A register in a column channel goes to the strip below
# it, one in a row channel to the control column beside it. The R entry
# register's copies stand in the column channels on purpose
# (flow/cbfp_array/global_place.tcl) and stay.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set array_bottom {}
set array_left {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend array_bottom [[$inst getBBox] yMin]
    lappend array_left [[$inst getBBox] xMin]
  }
}
set array_bottom [tcl::mathfunc::min {*}$array_bottom]
set array_left [tcl::mathfunc::min {*}$array_left]
set moved 0
foreach inst [$block getInsts] {
  if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
      || [regexp {^exponent/g_column\\?\[\d\\?\]\.copy_} [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  foreach blockage [$block getBlockages] {
    set keep [$blockage getBBox]
    if {[$box xMin] < [$keep xMin] || [$box xMax] > [$keep xMax] || [$box yMin] < [$keep yMin] || [$box yMax] > [$keep yMax]} {
      continue
    }
    if {[$keep getDY] > [$keep getDX]} {
      $inst setLocation [$box xMin] [expr {$array_bottom - 2 * $dbu}]
    } else {
      $inst setLocation [expr {$array_left - 4 * $dbu}] [$box yMin]
    }
    incr moved
    break
  }
}
puts "Registers moved out of the channels: $moved"
if {$moved} {
  detailed_placement
}

# Buffers from placement repair come without supply connections until the
# flow's final stage, so connect them here for the placed database's checks.
global_connect
