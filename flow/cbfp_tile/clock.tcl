# cbfp_tile after the clock tree: port budgets against the built tree, then repair

set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
estimate_parasitics -placement

repair_timing_helper

# Power recovery
#
# Cells with slack to spare are downsized or moved to RVT. The recovery
# ignores any setup margin, so paths that it takes below the floor are then
# repaired back to it. The floor leaves 25 ps over the +5 ps goal for
# routing, and release 1.1's tile read +13.7 ps here and +18.7 ps at sign-off.
#
# Cells on the paths from the inputs and to the outputs keep their sizes
# through both steps. Their budgets are the array's estimates, and the array
# closed its tightest paths (the issue code into tile (3, 3), +5.0 ps in
# release 1.1) against the tile's real timing. Unrestricted, the recovery
# took 119 of ctl_code's 231 ps and 224 of ctl_shift's 270 ps, and the
# repair gave the feedthroughs a faster BUFx4f that hold repair then slowed
# with a BUFx2, 2.8 ps over their setup budget at sign-off.
set setup_floor 30

# Gates and buffers from each input but the clock forward to the first
# register or clock gate, and from each output back to its registers.
# The registers behind the inputs stay free, because scan_en reaches all.
proc port_cells {} {
  set block [ord::get_db_block]
  set cells [dict create]
  set forward {}
  set backward {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      lappend forward $net
    } else {
      lappend backward $net
    }
  }

  set seen [dict create]
  while {[llength $forward]} {
    set net [lindex $forward 0]
    set forward [lrange $forward 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [dict exists $cells [$inst getName]] || [[$inst getMaster] isSequential]} {
        continue
      }
      dict set cells [$inst getName] $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend forward [$output getNet]
        }
      }
    }
  }

  while {[llength $backward]} {
    set net [lindex $backward 0]
    set backward [lrange $backward 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal]} {
        continue
      }
      dict set cells [$inst getName] $inst
      if {[[$inst getMaster] isSequential]} {
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend backward [$input getNet]
        }
      }
    }
  }
  return [dict values $cells]
}

set held [port_cells]
puts "Power recovery leaves [llength $held] cells on port paths as they are"
foreach inst $held {
  $inst setDoNotTouch 1
}
repair_timing -recover_power 100
repair_timing -setup -setup_margin $setup_floor -repair_tns 100
foreach inst $held {
  $inst setDoNotTouch 0
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
