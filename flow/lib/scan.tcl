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
