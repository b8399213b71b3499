source $::env(PROJECT_DIR)/flow/lib/spares.tcl

# Scan flop swap

# Replace every DFFHQNx* by the SDFHx* of its size and threshold, with SE on
# the scan enable port. Both have QN equal to the inverse of the captured
# data, so D and QN keep their nets. Until the chains are stitched after
# placement, SI takes the flop's own QN: an open SI would count as an
# unconstrained endpoint, and QN gives it the load that a chain will.
proc replace_with_scan_flops {scan_enable} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  if {$enable_net eq "NULL"} {
    error "port $scan_enable has no net"
  }

  set replaced 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> size vt]} {
      continue
    }
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
      error "no SDFHx${size}_ASAP7_75t_$vt for $master_name"
    }

    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $enable_net
    set loop [[$scan_flop findITerm QN] getNet]
    if {$loop eq "NULL"} {
      set loop [[$scan_flop findITerm D] getNet]
    }
    [$scan_flop findITerm SI] connect $loop
    incr replaced
  }

  set plain {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDFL|DHL|DLL)} $master_name]} {
      lappend plain "[$inst getName] ($master_name)"
    }
  }
  if {[llength $plain]} {
    error "[llength $plain] flops have no scan twin: [lrange $plain 0 4]"
  }
  puts "Replaced $replaced flops by scan flops."
  return $replaced
}

proc port_location {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [$box xMax] [$box yMin]]
}

# Scan chain stitching
#
# The orders dict maps each chain number to its flops from scan_in on. A
# chain runs from scan_in[chain] through the SI pins of its flops to
# scan_out[chain]. Functional RTL ties scan_out low, so its tie cell goes, and
# each scan port gets a buffer like every other port. With escapes set to
# strip, the chain file gives flop names without the database's backslashes.
proc stitch_scan_chains {orders {escapes keep}} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

  # Every register in a chain
  #
  # Spare flops stay out: their scan pins and clock are tied low until an
  # ECO takes one into the logic.
  set chained {}
  dict for {chain order} $orders {
    foreach flop $order {
      dict set chained $flop $chain
    }
  }
  set unchained {}
  foreach inst [$block getInsts] {
    if {[regexp {^(DFF|SDF|DHL|DLL)} [[$inst getMaster] getName]]
        && ![is_spare [$inst getName]] && ![dict exists $chained $inst]} {
      lappend unchained [$inst getName]
    }
  }
  if {[llength $unchained]} {
    error "[llength $unchained] registers in no scan chain: [lrange $unchained 0 4]"
  }

  set file [open $::env(SCAN_CHAINS) w]
  puts $file "# chain scan_in scan_out length inverted, then each flop from scan_in on"
  puts $file "# A flop at an odd position holds the inverse of the bit shifted in, since SDFH has only QN."
  dict for {chain order} $orders {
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
      set name [$flop getName]
      if {$escapes eq "strip"} {
        set name [string map {\\ {}} $name]
      }
      puts $file "  $name"
    }
    puts "Chain $chain: $length flops from scan_in\[$chain\] to scan_out\[$chain\]"
  }
  close $file
}
