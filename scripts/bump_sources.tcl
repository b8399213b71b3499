# Supply sources for signoff's IR drop: the top's M9 straps under each bump
#
# Bumps sit on a 50 um grid from (25, 25) um, VDD and VSS alternating like a
# chessboard, each with a 16 um pad. A pad joins every M9 strap of its own
# net that it covers, so each such strap is fed at points 3 um apart along
# the pad. The block between the markers in signoff/cbfp_array.toml is
# rewritten from the floorplan database's grid.

read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

set pitch 50.0
set first 25.0
set half_pad 8.0

# M9 straps of each net, as x ranges
foreach name {VDD VSS} {
  set straps($name) {}
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend straps($name) [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
    }
  }
  set straps($name) [lsort -unique $straps($name)]
}

set bumps 0
set lines {}
foreach name {VDD VSS} {
  set points {}
  for {set column 0} {$first + $column * $pitch < $die_width} {incr column} {
    for {set row 0} {$first + $row * $pitch < $die_height} {incr row} {
      set net [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
      if {$net ne $name} {
        continue
      }
      incr bumps
      set bump_x [expr {$first + $column * $pitch}]
      set bump_y [expr {$first + $row * $pitch}]
      set covered 0
      foreach strap $straps($name) {
        lassign $strap low high
        if {$low < $bump_x - $half_pad || $high > $bump_x + $half_pad} {
          continue
        }
        incr covered
        foreach step {-6 -3 0 3 6} {
          lappend points [format {["M9", %.3f, %.1f]} [expr {($low + $high) / 2}] [expr {$bump_y + $step}]]
        }
      }
      if {$covered == 0} {
        error "no $name strap under the bump at $bump_x, $bump_y"
      }
    }
  }
  lappend lines "sources.$name = \["
  for {set index 0} {$index < [llength $points]} {incr index 5} {
    lappend lines "  [join [lrange $points $index [expr {$index + 4}]] {, }],"
  }
  lappend lines "\]"
}
puts "$bumps bumps"

# splice into the configuration
set file [open $::env(CONFIGURATION)]
set text [read $file]
close $file
set begin "# bump sources, written by scripts/bump_sources.tcl\n"
set end "# end of bump sources\n"
set start [string first $begin $text]
set stop [string first $end $text]
if {$start < 0 || $stop < $start} {
  error "$::env(CONFIGURATION) has no bump source markers"
}
set text "[string range $text 0 [expr {$start + [string length $begin] - 1}]][join $lines \n]\n[string range $text $stop end]"
set file [open $::env(CONFIGURATION) w]
puts -nonewline $file $text
close $file
