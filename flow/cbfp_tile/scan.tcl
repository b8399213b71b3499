# cbfp_tile scan chains and feedthrough buffers, on the placed database

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_DIR)/flow/lib/scan.tcl
load_design 3_place.odb 3_place.sdc

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chains 4

# Flops by location and clock
#
# The tile is cut into four bands of equal flop count from south to north,
# one chain each. Within a band the flops are grouped by the net on their
# clock pin, because a shift from one gated branch to another needs hold
# buffers for the skew between them. The groups follow one another by their
# mean height, except that the two reaching farthest west come first and
# last. Each group runs as a snake of strips from the side where the chain
# stands, and from its south or north end, whichever is nearer. The last
# group turns back west and ends as near the scan_out port as it can.
proc snake {group strips east} {
  set size [llength $group]
  set order {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set part [lrange $group [expr {$strip * $size / $strips}] [expr {($strip + 1) * $size / $strips - 1}]]
    set direction [expr {($strip + $east) % 2 ? "-increasing" : "-decreasing"}]
    lappend order {*}[lsort -integer $direction -index 1 $part]
  }
  return $order
}

proc distance {flop point} {
  return [expr {abs([lindex $flop 1] - [lindex $point 0]) + abs([lindex $flop 2] - [lindex $point 1])}]
}

# Spare flops stay off the chains, since their scan pins are tied low.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![is_spare [$inst getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
      [[[$inst findITerm CLK] getNet] getName]]
  }
}
set flops [lsort -integer -index 2 $flops]
set count [llength $flops]

set orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set band [lrange $flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
  set groups [dict create]
  foreach flop $band {
    dict lappend groups [lindex $flop 3] $flop
  }

  # Group order
  set centres {}
  dict for {clock group} $groups {
    set sum 0
    foreach flop $group {
      incr sum [lindex $flop 2]
    }
    set west [tcl::mathfunc::min {*}[lmap flop $group {lindex $flop 1}]]
    lappend centres [list $clock [expr {$sum / [llength $group]}] $west]
  }
  set centres [lsort -integer -index 1 $centres]
  lassign [lsort -integer -index 2 $centres] first last
  set sequence [list [lindex $first 0]]
  foreach centre $centres {
    if {$centre ne $first && $centre ne $last} {
      lappend sequence [lindex $centre 0]
    }
  }
  if {$last ne ""} {
    lappend sequence [lindex $last 0]
  }

  # Snakes
  #
  # Strips are about as tall as the spacing of flops along them.
  set order {}
  set at_west 1
  set position [port_location "scan_in\[$chain\]"]
  foreach clock $sequence {
    set group [dict get $groups $clock]
    set size [llength $group]
    set xs [lmap flop $group {lindex $flop 1}]
    set width [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], $dbu)}]
    set height [expr {[lindex $group end 2] - [lindex $group 0 2]}]
    set strips [expr {max(1, round(sqrt(double($size) * $height / $width)))}]
    if {$clock eq [lindex $sequence end] && $strips % 2 == $at_west} {
      incr strips
    }
    set north_first [snake [lreverse $group] $strips $at_west]
    set south_first [snake $group $strips $at_west]
    if {$clock eq [lindex $sequence end]} {
      set port [port_location "scan_out\[$chain\]"]
      set nearer [expr {[distance [lindex $south_first end] $port] <= [distance [lindex $north_first end] $port]}]
    } else {
      set nearer [expr {[distance [lindex $south_first 0] $position] <= [distance [lindex $north_first 0] $position]}]
    }
    set run [expr {$nearer ? $south_first : $north_first}]
    lappend order {*}[lmap flop $run {lindex $flop 0}]
    set position [lrange [lindex $run end] 1 2]
    if {$strips % 2} {
      set at_west [expr {!$at_west}]
    }
  }
  dict set orders $chain $order
}

# Stitching
stitch_scan_chains $orders strip

# Feedthrough buffers
#
# The flow's port buffering leaves out nets that run from an input port
# straight to an output port, so each feedthrough gets one buffer midway
# between its south and north pins. With an LVT BUFx4 the crossing takes
# 69 ps of its 100 ps share at the slow corner, where an RVT BUFx2 took 80.
set feedthrough_master [$db findMaster BUFx4_ASAP7_75t_L]
set feedthroughs 0
foreach output [$block getBTerms] {
  if {[$output getIoType] ne "OUTPUT" || [$output getSigType] in {POWER GROUND}} {
    continue
  }
  set net [$output getNet]
  set input ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set input $bterm
    }
  }
  if {$input eq "" || [llength [$net getITerms]]} {
    continue
  }
  lassign [port_location [$input getName]] x_in y_in
  lassign [port_location [$output getName]] x_out y_out
  set buffer [odb::dbInst_create $block $feedthrough_master "feedthrough_buffer_$feedthroughs"]
  $buffer setLocation [expr {($x_in + $x_out) / 2}] [expr {($y_in + $y_out) / 2}]
  $buffer setPlacementStatus PLACED
  $output disconnect
  set buffered [odb::dbNet_create $block "feedthrough_buffered_$feedthroughs"]
  $output connect $buffered
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  incr feedthroughs
}
puts "Buffered $feedthroughs feedthroughs."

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
