# Spare cells
#
# Every spare instance and net is named spare_gNN_ after its group. A spare
# flop has its clock, data and scan pins tied low, so the scan stitcher and
# the project's scan and skew checks pass over this prefix.
proc is_spare {name} {
  return [string match spare_* [lindex [split $name /] end]]
}

# One group of RVT spare cells in a row centred at x, y (um), before
# detailed placement. cells alternates names and cell types. Every input is
# tied to the group's TIELO and every output stays open. All but the flop
# are dont_touch: the tree builder stops with ODB-0370 on a dont_touch flop.
proc place_spare_group {number x y cells} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set prefix [format spare_g%02d $number]

  set group {}
  set width 0
  foreach {name type} $cells {
    set master [$db findMaster ${type}_ASAP7_75t_R]
    if {$master eq "NULL"} {
      error "no cell ${type}_ASAP7_75t_R for ${prefix}_$name"
    }
    lappend group [odb::dbInst_create $block $master ${prefix}_$name]
    incr width [$master getWidth]
  }

  set left [expr {round($x * $dbu) - $width / 2}]
  set bottom [expr {round($y * $dbu)}]
  foreach inst $group {
    $inst setLocation $left $bottom
    $inst setPlacementStatus PLACED
    incr left [[$inst getMaster] getWidth]
  }

  set low [odb::dbNet_create $block ${prefix}_low]
  foreach inst $group {
    if {[string match TIELO* [[$inst getMaster] getName]]} {
      [$inst findITerm L] connect $low
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
  }
  if {[llength [$low getITerms]] < 2} {
    error "$prefix has no TIELO or no input to tie"
  }

  # Supplies first, since a dont_touch cell takes no new connection
  global_connect
  foreach inst $group {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  $low setDoNotTouch 1
  return [llength $group]
}
