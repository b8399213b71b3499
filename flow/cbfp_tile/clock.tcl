# cbfp_tile after the clock tree: port budgets against the built tree, then repair

set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)

# Issue code: hold buffers on the registers' branches, not on the trunk
#
# The issue code (ctl_valid, ctl_code, ctl_acc, ctl_exp, ctl_stall) reaches
# all 16 tiles from the array's sequencer, and the far tile (3, 3) takes it
# last: its setup at the top rests on the tile's paths from these inputs.
# Hold repair buffers a path at the first driver whose loads include a
# violation, which for an input is the port's own net. In release-1.2-2 it
# put three BUFx2 (about 90 ps at SS) on ctl_code[0] ahead of its input
# buffer, for the T1 registers behind the multiply and update gates
# (t1_conjugate, t1_swap, t1_negate_rotated_*, clocked about 20 ps after
# the tile's mean at FF), and with them on t1_drain's path, which is setup's
# at the top; t1_drain itself kept 19.6 ps of hold without them. The top
# then missed setup at tile (3, 3) ctl_code[0] by 1.0 ps.
#
# Where an issue input's net, after its input buffer, drives both register
# inputs and logic, the register inputs move behind a buffer of their own,
# and the port's net and the input buffer's net are marked dont_touch, which
# repair (setup and hold below, and at global routing) honours. Hold repair then
# buffers each register's branch, and the logic keeps its path.
set block [ord::get_db_block]
set branch_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set trunks {}
set branched 0
foreach bterm [$block getBTerms] {
  if {![regexp {^(ctl_valid|ctl_code|ctl_acc|ctl_exp|ctl_stall)} [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set trunk [list $net]
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set single [lindex $loads 0]
    if {[llength $loads] == 1 && [string match BUF* [[[$single getInst] getMaster] getName]]} {
      set net [[[$single getInst] findITerm Y] getNet]
      lappend trunk $net
      continue
    }
    break
  }
  set registers {}
  set logic {}
  foreach iterm $loads {
    if {[[[$iterm getInst] getMaster] isSequential]} {
      lappend registers $iterm
    } else {
      lappend logic $iterm
    }
  }
  if {[llength $registers] == 0 || [llength $logic] == 0} {
    continue
  }
  set name issue_branch_[string map {[ _ ] _} [$bterm getName]]
  set buffer [odb::dbInst_create $block $branch_master $name]
  set xs [lmap iterm $registers {lindex [[$iterm getInst] getLocation] 0}]
  set ys [lmap iterm $registers {lindex [[$iterm getInst] getLocation] 1}]
  $buffer setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  $buffer setPlacementStatus PLACED
  set branch_net [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch_net
  foreach iterm $registers {
    $iterm disconnect
    $iterm connect $branch_net
  }
  lappend trunks {*}$trunk
  incr branched
  puts "[$bterm getName]: [llength $registers] register inputs behind $name, [llength $logic] logic inputs on the trunk"
}
foreach net $trunks {
  $net setDoNotTouch 1
}
puts "Issue inputs: $branched branch buffers, [llength $trunks] trunk nets held from hold repair"
global_connect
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
