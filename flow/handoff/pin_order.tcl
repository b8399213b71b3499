# The pin order with each pin's layer and centre in um
proc write_pin_order {path} {
  set block [ord::get_db_block]
  set design [$block getName]
  set microns [expr {double([$block getDefUnits])}]
  set file [open $::env(PIN_ORDER)]
  set order [split [read $file] "\n"]
  close $file
  set file [open $path w]
  puts $file "# $design pin order, [file tail $::env(PIN_ORDER)] with each pin's layer and centre in um"
  puts $file "# edge group position pin layer x y"
  foreach line $order {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign $line edge group position name
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
      error "$name of the pin order is no port of $design"
    }
    set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2 / $microns}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 / $microns}]
    puts $file [format "%s %s %s %s %s %.3f %.3f" $edge $group $position $name [[$box getTechLayer] getName] $x $y]
  }
  close $file
}
