# Pin placement from a pin-order file

# Place the pins of one group of the order file. Positions run west to east on
# the south and north edges and south to north on the west edge, from first
# (um) in steps of pitch (um).
proc place_pin_group {order_file edge group layer first pitch} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($dbu)}]
  set length 0.288

  set placed 0
  set file [open $order_file]
  while {[gets $file line] >= 0} {
    if {[string match "#*" $line] || [llength $line] != 4} {
      continue
    }
    lassign $line pin_edge pin_group position name
    if {$pin_edge ne $edge || $pin_group ne $group} {
      continue
    }
    if {[$block findBTerm $name] eq "NULL"} {
      error "pin $name of $order_file is not a port of [$block getName]"
    }
    set along [expr {$first + $position * $pitch}]
    switch $edge {
      south {
        set location [list $along [expr {[$die yMin] / double($dbu) + $length / 2}]]
        set size [list $width $length]
      }
      north {
        set location [list $along [expr {[$die yMax] / double($dbu) - $length / 2}]]
        set size [list $width $length]
      }
      west {
        set location [list [expr {[$die xMin] / double($dbu) + $length / 2}] $along]
        set size [list $length $width]
      }
      default {
        error "edge $edge is not one that the floorplans use"
      }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr placed
  }
  close $file
  if {$placed == 0} {
    error "no pin of group $group on the $edge edge in $order_file"
  }
  return $placed
}

# Number of pins in one group of the order file
proc pin_group_size {order_file edge group} {
  set count 0
  set file [open $order_file]
  while {[gets $file line] >= 0} {
    if {[llength $line] == 4 && [lindex $line 0] eq $edge && [lindex $line 1] eq $group} {
      incr count
    }
  }
  close $file
  return $count
}

# Every port must have a place
proc check_pins_placed {} {
  set unplaced {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$bterm getBPins]] == 0} {
      lappend unplaced [$bterm getName]
    }
  }
  if {[llength $unplaced]} {
    error "[llength $unplaced] ports have no place in the pin order: [lrange $unplaced 0 9]"
  }
}
