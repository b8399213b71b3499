# Detailed routing of some nets of a routed database, the others held
#
# Sourced by flow/cbfp_array/eco.tcl and flow/cbfp_array/eco_corners.tcl.

proc restore_guides {net guides} {
  foreach entry $guides {
    lassign $entry layer via_layer box congested jumper connected
    set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $connected
  }
}

# Detailed routing of the named nets alone
#
# The detailed router's first two passes cover the whole die, whatever it
# has to route (45 minutes each here), and it flags markers on routed nets
# that it may not change, which then never clear. Every other routed net is
# therefore held: its wiring is taken off and stands meanwhile as routing
# obstructions of the same shapes, the net is marked special so that the
# router leaves it alone, and it gets its own wiring and guides back
# afterwards. The router rejects guides on a special net (DRT-0218), so
# they are set aside meanwhile.
#
# Held wiring was first kept as the special net's own wiring. The router
# keeps new wiring at the layer's spacing from that, but it did not check
# the convex corners on M2 and M3 (20 nm apart) against it: from
# array-route-5's routed database, ECO trials left six and one such items,
# each between a routed and a held net, while the router counted none.
# Against obstructions of the same shapes, rerouting trial 1's 157 nets
# left two of the six, both on M2; the other ways tried are in
# runs/array-eco-5.rst.
proc route_nets {names} {
  set block [ord::get_db_block]
  set routed {}
  foreach name $names {
    dict set routed $name 1
  }

  set held {}
  set obstructions {}
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set paths [odb::dbWirePathItr]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL" || [dict exists $routed [$net getName]]} {
      continue
    }
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          # A via's metal above and below, at its place
          set point [$path_shape cget -point]
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          foreach box [$via getBoxes] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
              lappend obstructions [odb::dbObstruction_create $block $layer \
                [expr {[$point getX] + [$box xMin]}] [expr {[$point getY] + [$box yMin]}] \
                [expr {[$point getX] + [$box xMax]}] [expr {[$point getY] + [$box yMax]}]]
            }
          }
        } else {
          lappend obstructions [odb::dbObstruction_create $block [$shape getTechLayer] \
            [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
    set guides {}
    foreach guide [$net getGuides] {
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
        [$guide isJumper] [$guide isConnectedToTerm]]
    }
    $net clearGuides
    $wire detach
    $net setSpecial
    dict set held [$net getName] [list $wire $guides]
  }
  puts "ECO: routing [dict size $routed] nets, [dict size $held] routed nets held as [llength $obstructions] obstructions"

  # The router writes pin access back to the database when it ends, and
  # crashed there (dbITerm::setAccessPoint) on the access points that the
  # routed database already holds, so they are cleared first.
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      $iterm clearPrefAccessPoints
    }
  }
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set patterns 0
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          set patterns [expr {max($patterns, [llength [$mpin getPinAccess]])}]
        }
      }
      for {set pattern 0} {$pattern < $patterns} {incr pattern} {
        $master clearPinAccess $pattern
      }
    }
  }

  # A marker against a held wire never clears, since the router may not
  # move it. Ten passes settle the rest.
  set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -droute_end_iter 10 -verbose 1} result]

  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  dict for {name entry} $held {
    lassign $entry wire guides
    set net [$block findNet $name]
    $net clearSpecial
    $wire attach $net
    restore_guides $net $guides
  }
  if {$failed} {
    error $result
  }
}
