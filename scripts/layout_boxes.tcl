# Boxes of a placed database for scripts/layout_image.py

read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set out [open $::env(BOXES_FILE) w]

proc box_line {kind box} {
  return "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

puts $out "units [$block getDbUnitsPerMicron]"
puts $out [box_line die [$block getDieArea]]
# Instances whose names match HIGHLIGHT, a glob, stand out as changed.
set highlight [expr {[info exists ::env(HIGHLIGHT)] ? $::env(HIGHLIGHT) : ""}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {$highlight ne "" && [string match $highlight [$inst getName]]} {
    set kind changed
  } elseif {[$master isBlock]} {
    set kind block
  } elseif {[$master getType] ne "CORE"} {
    set kind physical
  } elseif {[regexp {^(SDF|DFF|ICG)} $name]} {
    set kind register
  } elseif {[regexp {^(BUF|HB)} $name]} {
    set kind buffer
  } else {
    set kind logic
  }
  puts $out [box_line $kind [$inst getBBox]]
}
foreach blockage [$block getBlockages] {
  puts $out [box_line keepout [$blockage getBBox]]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $out [box_line pin $box]
    }
  }
}
close $out
