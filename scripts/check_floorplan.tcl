# Floorplan, threshold and scan targets of a placed or finished level

set stage 3_place
if {[info exists ::env(CHECK_STAGE)]} {
  set stage $::env(CHECK_STAGE)
}
set slvt_limit 28.0
if {[info exists ::env(SLVT_LIMIT)]} {
  set slvt_limit $::env(SLVT_LIMIT)
}
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PROJECT_DIR)/flow/lib/spares.tcl
set block [ord::get_db_block]
set design [$block getName]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

set failures 0
proc check {ok text} {
  global failures
  if {$ok} {
    puts "pass: $text"
  } else {
    incr failures
    puts "FAIL: $text"
  }
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

switch $design {
  cbfp_tile {
    set top_layer M6
    set utilization_target 57.0
    set outline {71.442 68.040}
    set aspect 1.05
    set width_step 0.054
    set pin_layers {south M5 north M5 west {M4 M6}}
  }
  cbfp_array {
    set top_layer M7
    set utilization_target {}
    set outline {}
    set aspect {}
    set pin_layers {south M5 west {M4 M6}}
  }
  default {
    error "no floorplan targets for $design"
  }
}

# Utilization: cells, taps, macros and spares over the core
set area 0.0
set spare_area 0.0
set spare_cells 0
set registers {}
set logic_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER}} {
    continue
  }
  set cell_area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set area [expr {$area + $cell_area}]
  if {[is_spare [$inst getName]]} {
    set spare_area [expr {$spare_area + $cell_area}]
    incr spare_cells
  }
  if {[regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]} {
    lappend registers $inst
  }
  if {[$master getType] eq "CORE"} {
    incr logic_cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt_cells
    }
  }
}
set utilization [expr {100 * $area / ([um [$core dx]] * [um [$core dy]])}]
check [expr {$spare_cells > 0}] [format "%d spare cells of %.2f um2, %.2f points of utilization" $spare_cells \
  $spare_area [expr {100 * $spare_area / ([um [$core dx]] * [um [$core dy]])}]]
if {$utilization_target eq ""} {
  puts [format "note: utilization %.1f%%" $utilization]
} elseif {$stage eq "3_place"} {
  check [expr {abs($utilization - $utilization_target) <= 6}] \
    [format "utilization %.1f%% against %.0f%% (6 points allowed for placement repair)" $utilization $utilization_target]
} else {
  check [expr {abs($utilization - $utilization_target) <= 0.5}] \
    [format "utilization %.1f%% against %.0f%% within half a point" $utilization $utilization_target]
}

# Threshold share of the logic cells
set slvt_share [expr {100.0 * $slvt_cells / max($logic_cells, 1)}]
check [expr {$logic_cells > 0 && $slvt_share <= $slvt_limit}] \
  [format "SLVT share %.1f%% of %d logic cells, at most %.0f%%" $slvt_share $logic_cells $slvt_limit]

# Outline, fixed at RTL freeze
if {$outline ne ""} {
  set size [list [um [$die dx]] [um [$die dy]]]
  check [expr {abs([lindex $size 0] - [lindex $outline 0]) < 0.001 && abs([lindex $size 1] - [lindex $outline 1]) < 0.001}] \
    [format "outline %.3f x %.3f um, fixed %.3f x %.3f um" {*}$size {*}$outline]
}

# Aspect ratio within one width step
if {$aspect ne ""} {
  set width [um [$die dx]]
  set height [um [$die dy]]
  check [expr {abs($width - $aspect * $height) <= $width_step}] \
    [format "aspect %.4f:1, %.3f um from %.2f:1 against a step of %.3f um" [expr {$width / $height}] \
      [expr {abs($width - $aspect * $height)}] $aspect $width_step]
}

# Keep-outs: the core margin, and at the top the channels' soft blockages
set outside 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    incr outside
  }
}
check [expr {$outside == 0}] "$outside instances outside the core"

if {$design eq "cbfp_array"} {
  set channels [llength [$block getBlockages]]
  check [expr {$channels >= 8}] "$channels keep-outs over the channels"
  set in_channels 0
  set channel_registers {}
  foreach blockage [$block getBlockages] {
    set keep [$blockage getBBox]
    foreach inst $registers {
      set box [$inst getBBox]
      if {[$box xMin] >= [$keep xMin] && [$box xMax] <= [$keep xMax] && [$box yMin] >= [$keep yMin] && [$box yMax] <= [$keep yMax]} {
        incr in_channels
        lappend channel_registers [$inst getName]
      }
    }
  }
  # The keep-outs are soft and bind global placement alone; later
  # legalization may push a register into a channel's edge.
  if {$stage eq "3_place"} {
    check [expr {$in_channels == 0}] "$in_channels registers placed in the channels"
  } else {
    puts "note: $in_channels registers in the channels after placement: [lrange $channel_registers 0 4]"
  }
}

# Tiles: R0, on a pitch with channels of at most 10 um
if {$design eq "cbfp_array"} {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "cbfp_tile"} {
      continue
    }
    check [expr {[$inst getOrient] eq "R0"}] "[$inst getName] in [$inst getOrient]"
    lappend xs [lindex [$inst getOrigin] 0]
    lappend ys [lindex [$inst getOrigin] 1]
    set tile [$inst getMaster]
  }
  check [expr {[llength $xs] == 16}] "[llength $xs] tiles"
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  check [expr {[llength $xs] == 4 && [llength $ys] == 4}] "tiles in [llength $xs] columns and [llength $ys] rows"
  for {set i 1} {$i < [llength $xs]} {incr i} {
    set gap [um [expr {[lindex $xs $i] - [lindex $xs [expr {$i - 1}]] - [$tile getWidth]}]]
    check [expr {$gap >= 0 && $gap <= 10.0}] [format "channel %.3f um east of column %d" $gap [expr {$i - 1}]]
  }
  for {set i 1} {$i < [llength $ys]} {incr i} {
    set gap [um [expr {[lindex $ys $i] - [lindex $ys [expr {$i - 1}]] - [$tile getHeight]}]]
    check [expr {$gap >= 0 && $gap <= 10.0}] [format "channel %.3f um north of row %d" $gap [expr {$i - 1}]]
  }
}

# Pins: each on the edge and layer of the pin order, in its order
set file [open $::env(PIN_ORDER)]
set wrong_edge {}
set along {}
set place {}
while {[gets $file line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  lassign $line edge group position name
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    lappend wrong_edge "$name (not placed)"
    continue
  }
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  switch $edge {
    south { set on_edge [expr {[$box yMin] == [$die yMin]}] }
    north { set on_edge [expr {[$box yMax] == [$die yMax]}] }
    west { set on_edge [expr {[$box xMin] == [$die xMin]}] }
    default { set on_edge 0 }
  }
  if {!$on_edge || $layer ni [dict get $pin_layers $edge]} {
    lappend wrong_edge "$name ($layer)"
  }
  set center [expr {$edge eq "west" ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
  dict lappend along "$edge $group" [list $position $center]
  dict set place $edge $group $position $center
}
close $file
check [expr {[llength $wrong_edge] == 0}] "[llength $wrong_edge] pins off their edge or layer: [lrange $wrong_edge 0 4]"

set disordered {}
dict for {group pins} $along {
  set last {}
  foreach pin [lsort -integer -index 0 $pins] {
    if {$last ne "" && [lindex $pin 1] <= $last} {
      lappend disordered $group
      break
    }
    set last [lindex $pin 1]
  }
}
check [expr {[llength $disordered] == 0}] "pins out of order in groups: $disordered"

if {$design eq "cbfp_tile"} {
  set mismatched 0
  dict for {position x} [dict get $place north slots] {
    if {$x != [dict get $place south slots $position]} {
      incr mismatched
    }
  }
  check [expr {$mismatched == 0}] "$mismatched north slot pins off their south slot's x"
} else {
  set mismatched 0
  foreach inst [$block getInsts] {
    if {![regexp {g_column\\?\[(\d)\\?\]\.g_row\\?\[0\\?\]} [$inst getName] -> column]} {
      continue
    }
    set tile_x [lindex [$inst getOrigin] 0]
    set pins [lsort -integer -index 0 [dict get $along "south column$column"]]
    set slots [lsort -integer -index 1 [lmap mterm [[$inst getMaster] getMTerms] {
      if {![regexp {^south_} [$mterm getName]]} continue
      set box [$mterm getBBox]
      list [$mterm getName] [expr {$tile_x + ([$box xMin] + [$box xMax]) / 2}]
    }]]
    foreach pin $pins slot $slots {
      if {[lindex $pin 1] != [lindex $slot 1]} {
        incr mismatched
      }
    }
  }
  check [expr {$mismatched == 0}] "$mismatched lane pins not straight under their row-0 tile pin"
}

# Routing layers: the flow's setting and every signal pin
check [expr {$::env(MAX_ROUTING_LAYER) eq $top_layer}] "MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER), specified $top_layer"
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set high 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        incr high
      }
    }
  }
}
check [expr {$high == 0}] "$high signal pin shapes above $top_layer"

# Scan: every register a scan flop with SE on scan_en, through buffers or hold delay cells at most
proc buffered_from {net source} {
  global buffered
  set start $net
  while {$net ne "NULL" && $net ne $source} {
    if {[info exists buffered($net)]} {
      set net $buffered($net)
      break
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      set net NULL
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  set buffered($start) $net
  return [expr {$net eq $source}]
}

# Spare flops are left out, since their SE is tied low until an ECO uses them.
set enable [[$block findBTerm scan_en] getNet]
set plain 0
set loose 0
foreach inst $registers {
  if {[is_spare [$inst getName]]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {![string match SDFH* $master]} {
    incr plain
  } elseif {![buffered_from [[$inst findITerm SE] getNet] $enable]} {
    incr loose
  }
}
check [expr {$plain == 0}] "$plain registers that are not scan flops"
check [expr {$loose == 0}] "$loose scan flops with SE off scan_en"

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: passed"
