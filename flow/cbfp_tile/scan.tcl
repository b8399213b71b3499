# cbfp_tile scan chains and feedthrough buffers, on the placed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chains 4

# Flops by location
#
# The tile is cut into four bands of equal flop count from south to north,
# one chain each. A band is cut again into four strips that the chain runs
# east, west, east and west, so that it starts and ends on the west edge
# beside its scan ports.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set flops [lsort -integer -index 2 $flops]
set count [llength $flops]

set strips 4
set orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set band [lrange $flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
  set size [llength $band]
  set order {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set part [lrange $band [expr {$strip * $size / $strips}] [expr {($strip + 1) * $size / $strips - 1}]]
    set direction [expr {$strip % 2 ? "-decreasing" : "-increasing"}]
    lappend order {*}[lmap flop [lsort -integer $direction -index 1 $part] {lindex $flop 0}]
  }
  lappend orders $order
}

# Port buffers
#
# Functional RTL ties scan_out low, so its tie cell goes, and each scan port
# gets a buffer like every other port.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
proc port_location {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [$box xMax] [$box yMin]]
}

# Stitching
set file [open $::env(SCAN_CHAINS) w]
puts $file "# chain scan_in scan_out length inverted, then each flop from scan_in on"
puts $file "# A flop at an odd position holds the inverse of the bit shifted in, since SDFH has only QN."
for {set chain 0} {$chain < $chains} {incr chain} {
  set order [lindex $orders $chain]

  set input_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  $buffer setLocation {*}[port_location "scan_in\[$chain\]"]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input_net
  set net [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm Y] connect $net

  foreach flop $order {
    set shift_in [$flop findITerm SI]
    $shift_in disconnect
    $shift_in connect $net
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan_out"]
      [$flop findITerm QN] connect $net
    }
  }

  set output_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$output_net getITerms] {
    set tie [$iterm getInst]
    if {![string match TIE* [[$tie getMaster] getName]]} {
      error "scan_out\[$chain\] is driven by [$tie getName], not a tie cell"
    }
    odb::dbInst_destroy $tie
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  $buffer setLocation {*}[port_location "scan_out\[$chain\]"]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output_net

  set length [llength $order]
  puts $file "chain $chain scan_in\[$chain\] scan_out\[$chain\] $length [expr {$length % 2 ? "yes" : "no"}]"
  foreach flop $order {
    puts $file "  [string map {\\ {}} [$flop getName]]"
  }
  puts "Chain $chain: $length flops from scan_in\[$chain\] to scan_out\[$chain\]"
}
close $file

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
