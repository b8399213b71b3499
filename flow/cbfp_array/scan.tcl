# cbfp_array scan chains of the top's own flops, stitched by location on the placed database

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_DIR)/flow/lib/scan.tcl
load_design 3_place.odb 3_place.sdc

set block [ord::get_db_block]

# The tiles' chains 0 to 15 are joined in the RTL. The top's compute flops
# form chains 16 to 19 and its fabric flops chain 20.
set compute_chains {16 17 18 19}
set fabric_chain 20

# Clock of a flop: the port behind its clock pin, through clock gates
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {[llength [$net getBTerms]] == 0} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || [$driver findITerm CLK] eq "NULL"} {
      error "no clock port found behind [$inst getName]"
    }
    set net [[$driver findITerm CLK] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order flops from a start point, each next flop the nearest one left
proc nearest_order {flops start} {
  set order {}
  lassign $start x y
  set left [lmap flop $flops {list $flop {*}[center $flop]}]
  while {[llength $left]} {
    set best 0
    set best_distance inf
    set index 0
    foreach entry $left {
      set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $left $best] flop x y
    lappend order $flop
    set left [lreplace $left $best $best]
  }
  return $order
}

# A synchronizer's second stage follows its first stage in the chain, so no
# chain ends on a first stage and the first stage feeds nothing else.
proc keep_synchronizers {order} {
  foreach flop $order {
    if {![regexp {^(.*)/first_stage\$} [$flop getName] -> prefix]} {
      continue
    }
    set second NULL
    foreach other $order {
      set name [$other getName]
      if {$other ne $flop && [string first "$prefix/" $name] == 0 && [string first / [string range $name [string length $prefix/] end]] < 0} {
        set second $other
      }
    }
    if {$second eq "NULL"} {
      error "synchronizer $prefix has no second stage in its chain"
    }
    set order [lsearch -all -inline -exact -not $order $second]
    set order [linsert $order [expr {[lsearch -exact $order $flop] + 1}] $second]
  }
  return $order
}

# Flops by clock
#
# Spare flops stay off the chains, since their scan pins and clock are tied
# low.
set compute {}
set fabric {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [is_spare [$inst getName]]} {
    continue
  }
  switch [clock_port $inst] {
    clk {lappend compute $inst}
    hclk {lappend fabric $inst}
    default {error "[$inst getName] is clocked by neither clk nor hclk"}
  }
}

# Compute flops by location
#
# The flops sit in the control column west of the tiles and in the strip
# south of them. Counted down the column from the north and then east along
# the strip, they are cut into four parts of equal count.
set array_west inf
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set array_west [expr {min($array_west, [[$inst getBBox] xMin])}]
  }
}
set height [[$block getDieArea] yMax]
set keyed {}
foreach flop $compute {
  lassign [center $flop] x y
  lappend keyed [list $flop [expr {$x < $array_west ? $height - $y : $height + $x}]]
}
set compute [lmap entry [lsort -integer -index 1 $keyed] {lindex $entry 0}]
set count [llength $compute]
set parts [llength $compute_chains]
set orders {}
for {set part 0} {$part < $parts} {incr part} {
  set flops [lrange $compute [expr {$part * $count / $parts}] [expr {($part + 1) * $count / $parts - 1}]]
  set chain [lindex $compute_chains $part]
  dict set orders $chain [keep_synchronizers [nearest_order $flops [center [lindex $flops 0]]]]
}
dict set orders $fabric_chain [keep_synchronizers [nearest_order $fabric [port_location "scan_in\[$fabric_chain\]"]]]

# Stitching
stitch_scan_chains $orders

# Legalize the port buffers, then size the new nets
global_connect
detailed_placement
check_placement -verbose
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design_helper
detailed_placement
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/3_6_scan.odb
