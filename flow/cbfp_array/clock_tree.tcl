# cbfp_array clock tree on the database with the scan chains

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_6_scan.odb 3_place.sdc
read_sdc $::env(TIMING_SDC)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set ::buffer_master [$db findMaster BUFx12f_ASAP7_75t_L]

# A delay stage of 90 ps at SS, against 20 ps for a BUFx12f, so that the
# trunk and the gated branches reach the tiles' insertion delay without
# long chains of buffers.
set ::delay_master [$db findMaster HB4xp67_ASAP7_75t_L]

# The tree is routed on M5 and up, at a third of the platform's resistance
# for clock wires.
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)

# Repair buffers on the clock
#
# Repair at placement takes the clock nets for signals and buffers them, and
# the tree builder then takes such a buffer for a sink. In a trial at the
# tree, the result column's saturation flags sat behind one 70 um from their
# leaf, up to 70 ps after the rest of their branch. Every buffer between the
# clock port, the gates and the flops goes before the tree is built.
set removed 0
set nets [list [[$block findBTerm clk] getNet]]
set seen {}
while {[llength $nets]} {
  set nets [lassign $nets net]
  if {$net in $seen} {
    continue
  }
  lappend seen $net
  set again 1
  while {$again} {
    set again 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        set output [[$inst findITerm Y] getNet]
        set loads {}
        foreach load [$output getITerms] {
          if {[$load getInst] ne $inst} {
            lappend loads $load
          }
        }
        odb::dbInst_destroy $inst
        foreach load $loads {
          $load disconnect
          $load connect $net
        }
        odb::dbNet_destroy $output
        incr removed
        set again 1
        break
      }
    }
  }
}
puts "Repair buffers removed from the clock: $removed"

# Tiles by column and row
set tiles {}
foreach inst [$block getInsts] {
  if {[regexp {g_column\\?\[(\d)\\?\]\.g_row\\?\[(\d)\\?\]} [$inst getName] -> column row] && [[$inst getMaster] isBlock]} {
    dict set tiles $column $row $inst
  }
}

# Register tree
#
# The tree builder would put the tiles on one tree with the clock gates and
# balance it coarsely, so the tiles leave the clock net until their own tree
# is built below. So do the R entry register's column copies, which stand
# in the column channels (flow/cbfp_array/global_place.tcl): on the free
# tree of a trial they spread the free registers from 431 to 495 ps.
foreach column [dict keys $tiles] {
  foreach row [dict keys [dict get $tiles $column]] {
    [[dict get $tiles $column $row] findITerm clk] disconnect
  }
}
set copies {}
foreach inst [$block getInsts] {
  if {[regexp {^exponent/g_column\\?\[(\d)\\?\]\.copy_} [$inst getName] -> column]} {
    [$inst findITerm CLK] disconnect
    dict lappend copies $column $inst
  }
}
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -buf_list BUFx12f_ASAP7_75t_L

# Tile tree
#
# An H-tree in the channels: a leaf buffer west of each column feeds two
# tiles, a column buffer two leaves, a pair buffer two columns and the root
# two pairs. Every tile's clock pin sits at the same place on its west edge,
# so every branch has the same wire and the same buffers.
proc clock_buffer {name x y input_net} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer [odb::dbInst_create $block $::buffer_master $name]
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input_net
  set net [odb::dbNet_create $block "${name}_clock"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  return $net
}

proc clock_pin_port {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$box xMax] / double($dbu) + 1.0}] [expr {[$box yMin] / double($dbu)}]]
}

proc clock_pin {inst} {
  set box [[$inst findITerm clk] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

set west 4.0
foreach column {0 1 2 3} {
  set pin_x($column) [lindex [clock_pin [dict get $tiles $column 0]] 0]
}
foreach row {0 1 2 3} {
  set pin_y($row) [lindex [clock_pin [dict get $tiles 0 $row]] 1]
}
set center_y [expr {($pin_y(0) + $pin_y(3)) / 2}]

# One root buffer at the port drives the register tree and the tile tree.
set port_net [[$block findBTerm clk] getNet]
set loads [$port_net getITerms]
foreach iterm $loads {
  $iterm disconnect
}
set clock_net [clock_buffer clock_root {*}[clock_pin_port clk] $port_net]
set register_net [clock_buffer register_clock_root {*}[clock_pin_port clk] $clock_net]
set register_root [$block findInst register_clock_root]
foreach iterm $loads {
  $iterm connect $register_net
}
set root_net [clock_buffer tile_clock_root [expr {($pin_x(0) + $pin_x(3)) / 2 - $west}] $center_y $clock_net]
set tile_root [$block findInst tile_clock_root]
foreach pair {0 1} {
  set left [expr {2 * $pair}]
  set right [expr {$left + 1}]
  set pair_net [clock_buffer tile_clock_pair_$pair [expr {($pin_x($left) + $pin_x($right)) / 2 - $west}] $center_y $root_net]
  foreach column [list $left $right] {
    set column_net [clock_buffer tile_clock_column_$column [expr {$pin_x($column) - $west}] $center_y $pair_net]
    foreach half {0 1} {
      set lower [expr {2 * $half}]
      set upper [expr {$lower + 1}]
      set leaf_net [clock_buffer tile_clock_leaf_${column}_$half [expr {$pin_x($column) - $west}] \
        [expr {($pin_y($lower) + $pin_y($upper)) / 2}] $column_net]
      foreach row [list $lower $upper] {
        [[dict get $tiles $column $row] findITerm clk] connect $leaf_net
      }
    }
    set column_nets($column) $column_net
  }
}

# R entry copies
#
# Each column's copies get a leaf of their own beside them, on the net of
# the tile tree's buffer for that column, which stands in the same channel
# at about the same height. The leaf is a branch of its own, brought to the
# target below with delay stages ahead of it.
dict for {column flops} $copies {
  set xs [lmap flop $flops {lindex [$flop getLocation] 0}]
  set ys [lmap flop $flops {lindex [$flop getLocation] 1}]
  set name entry_copy_leaf_$column
  set leaf_net [clock_buffer $name [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] / double($dbu)}] \
    [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] / double($dbu)}] $column_nets($column)]
  foreach flop $flops {
    [$flop findITerm CLK] connect $leaf_net
  }
  set ::branch_roots($name) $name
  puts "R entry copies of column $column: [llength $flops] flops on a leaf of their own"
}

# Tile insertion delay
#
# The tiles' registers see their pins' arrival plus the tile's own insertion
# delay, which its Liberty view gives as the clock tree path.
proc view_insertion {view} {
  set file [open $view]
  set text [read $file]
  close $file
  set values [regexp -all -inline {_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text]
  set delays [lmap {match value} $values {set value}]
  return [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
}

# Arrival at the slow corner of each branch of the top's registers, and
# the mean at the tiles' registers
#
# A branch is the clock gate above a register, or "free" for the registers
# that no gate drives.
proc clock_branch {net} {
  if {[info exists ::branch_of($net)]} {
    return $::branch_of($net)
  }
  set branch free
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {[info exists ::branch_roots([$driver getName])]} {
      set branch $::branch_roots([$driver getName])
    } elseif {[string match ICG* $master]} {
      set branch [$driver getName]
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      set branch [clock_branch [[$driver findITerm A] getNet]]
    }
  }
  set ::branch_of($net) $branch
  return $branch
}

proc clock_arrivals {insertion} {
  estimate_parasitics -placement
  set ::clock_tree_built 1
  sta::set_propagated_clock [sta::find_clock clk]
  array unset ::branch_of
  set block [ord::get_db_block]
  set branches [dict create]
  set ::registers [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set branch [clock_branch [[$inst findITerm CLK] getNet]]
    set arrival [expr {[dict get $corners slow] * 1e12}]
    dict lappend branches $branch $arrival
    dict set ::registers $inst [list $branch $arrival]
  }
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set vertex [lindex [[sta::find_pin "[$inst getName]/clk"] vertices] 0]
      lappend tiles [expr {[dict get [::clock_arrival::at_vertex $vertex rise] clk slow] * 1e12 + $insertion}]
    }
  }
  dict set branches tiles $tiles
  return $branches
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# A delay buffer ahead of a tree's root or a clock gate, returned as the new root
proc delay_stage {root name {master ""}} {
  if {$master eq ""} {
    set master $::buffer_master
  }
  set block [ord::get_db_block]
  set clock_pin [$root findITerm A]
  if {$clock_pin eq "NULL"} {
    set clock_pin [$root findITerm CLK]
  }
  set input [$clock_pin getNet]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  $clock_pin disconnect
  $clock_pin connect $net
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation {*}[$root getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  return $buffer
}

# Registers far from their leaf
#
# The tree builder's clusters can join registers that lie apart: in the
# trial of the free tree on release-1.2-2's placement, exponent/empty[8]
# and [10] in the control column hung on a leaf whose other registers lay
# 80 um south among the sequencer's (57 ps of clock slew at TT on the
# estimate, against 60), while another leaf of the same tree and level
# served the registers beside them. A leaf's place is taken as the median
# of its registers, since the builder's buffers are moved to them below. A
# register more than 30 um from its leaf's median moves to the leaf of the
# same tree and level whose median is nearest, if that is within 15 um;
# the builder balanced the leaves of one level alike.
proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}
set rehung 0
set leaves [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_(\d+)_\d+__f_(.+)$} [$inst getName] -> level root]} {
    dict lappend leaves [list $level $root] $inst
  }
}
dict for {key drivers} $leaves {
  set sinks [dict create]
  set middle [dict create]
  foreach driver $drivers {
    set registers {}
    foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
      set inst [$iterm getInst]
      if {$inst ne $driver && ![[$inst getMaster] isBlock]
          && ![regexp {^(BUF|HB|ICG)} [[$inst getMaster] getName]]} {
        lappend registers $iterm
      }
    }
    dict set sinks $driver $registers
    if {[llength $registers]} {
      dict set middle $driver [list \
        [median [lmap iterm $registers {lindex [[$iterm getInst] getLocation] 0}]] \
        [median [lmap iterm $registers {lindex [[$iterm getInst] getLocation] 1}]]]
    }
  }
  dict for {driver registers} $sinks {
    if {![dict exists $middle $driver]} {
      continue
    }
    lassign [dict get $middle $driver] middle_x middle_y
    foreach iterm $registers {
      set inst [$iterm getInst]
      lassign [$inst getLocation] x y
      if {abs($x - $middle_x) + abs($y - $middle_y) <= 30 * $dbu} {
        continue
      }
      set nearest NULL
      set best [expr {15 * $dbu}]
      dict for {other place} $middle {
        lassign $place other_x other_y
        set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
        if {$other ne $driver && $distance <= $best} {
          set nearest $other
          set best $distance
        }
      }
      if {$nearest ne "NULL"} {
        $iterm disconnect
        $iterm connect [[$nearest findITerm Y] getNet]
        incr rehung
        puts "[$inst getName]: from [$driver getName] to [$nearest getName]"
      }
    }
  }
}
puts "Registers moved to a nearer leaf: $rehung"

# Leaf buffers among their registers
#
# Below a clock gate far from its registers, the builder placed the whole
# tree beside the gate, so each leaf drove a long wire to its flops: 226 ps
# of clock slew at SS against 60 ps, under the result register's gates in
# array-route-1. A leaf buffer more than 10 um from the middle of its flops
# moves there, and the wire from its parent is driven by a BUFx12f instead.
set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver NULL
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[[$inst getMaster] isBlock] || [string match BUF* [[$inst getMaster] getName]]} {
      set xs {}
      break
    } else {
      lappend xs [lindex [$inst getLocation] 0]
      lappend ys [lindex [$inst getLocation] 1]
    }
  }
  if {$driver eq "NULL" || [llength $xs] == 0 || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  lassign [$driver getLocation] driver_x driver_y
  if {abs($x - $driver_x) + abs($y - $driver_y) > 10 * $dbu} {
    $driver setLocation $x $y
    incr moved
  }
}
puts "Leaf clock buffers moved to their registers: $moved"

# Tree builder's delay buffers
#
# The tree builder balances gated branches with chains of delay buffers
# ahead of their gates, and in array-route-3 it left them from 85 ps early
# (the result columns) to 91 ps late (the tracking registers, where a scan
# input then missed hold at SS). Its chains go, and the branches are
# balanced below against the tiles' registers.
set removed 0
foreach inst [$block getInsts] {
  if {![string match *delaybuf_* [$inst getName]]} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
  incr removed
}
puts "Delay buffers of the tree builder removed: $removed"

# Branch balance
#
# Every branch is brought to one target arrival at the slow corner: the
# tiles' registers, the free registers, and each gated branch. The target is
# the later of the tiles' mean and the latest gated branch as the tree
# builder left them, since a branch can only be delayed here. Each round
# adds one stage ahead of each branch's root that is more than half a buffer
# early: an HB4xp67 where the branch is more than 100 ps early, a BUFx12f
# otherwise. X1 captures the lane counts of the far tiles, so its gate is
# brought 30 ps later than the rest. The sequencer's issue registers launch
# the opcode into every tile, and are brought 25 ps earlier: release 1.2's
# tile takes ctl_code[2] at its multiply gate's enable, whose clock is not
# delayed by the tile's deeper tree (view setup 188 ps at SS against
# release 1.1's 166, insertion 13 to 17 ps more), and at global routing the
# far tiles (3, 3) and (3, 2) missed by 55 and 50 ps (release-1.2-1). In
# release-1.2-2 they were 50 ps early, which met global routing at +1.7 ps
# but put the 12 registers, which are op_code's and op_exp's port
# registers, 54.5 ps before the port registers' mean at SS, over the
# 50.85 ps port skew limit, and the routed top still missed by 1.0 ps at
# tile (3, 3) ctl_code[0]. The tile's issue inputs now keep hold buffers off
# their trunk (flow/cbfp_tile/clock.tcl), which in a trial gave their paths
# 89 ps (ctl_code[0]), 33 ps (ctl_code[1]) and 99 ps (ctl_code[2]) more
# setup slack at SS after the tile's tree. On release-1.2-2's routed top,
# ctl_code[1] into tile (3, 3) had the least slack after ctl_code[0]
# (+21.9 ps at 50 ps), so 25 ps should leave it about 30 ps, with the
# registers about 30 ps before the port registers' mean. The issue
# registers' own inputs had 86 ps of setup slack or more, and their hold
# paths are repaired after the tree. The 12 registers may come to lie below
# the tiles' earliest registers, which widens the skew over all flops; the
# array-skew check judges it against its 100 ps.
set insertion [view_insertion [lindex $::env(SLOW_LIB_FILES) end]]
set free_root [[lindex [[$block findNet clk_regs] getITerms] 0] getInst]
foreach iterm [[$block findNet clk_regs] getITerms] {
  if {[$iterm isOutputSignal]} {
    set free_root [$iterm getInst]
  }
}

# Until array-route-4 one R entry register fed all 16 tiles and was clocked
# 40 ps early; its column copies now sit by their tiles on leaves of their
# own, balanced to the target like the rest.
proc branch_offset {branch} {
  if {[string match *x1_gate* $branch]} {
    return 30.0
  }
  if {[string match sequencer/control_gate* $branch]} {
    return -25.0
  }
  return 0.0
}

proc stage_name {branch round} {
  return [string map {/ _ . _ [ _ ] _ \\ {}} $branch]_delay_$round
}

# Far registers
#
# The tree builder can hang registers far from the rest of their branch on
# one leaf, and its wire repair then leaves them late or early: the result
# column's saturation flags sit in the control column, 70 um from their
# leaf and up to 70 ps after their branch in a trial. In array-route-4 a
# threshold of 25 ps after the mean let them stand 22 ps early on this
# estimate, which routing made 55 ps and the port skew limit (50.85 ps)
# failed. Registers more than 12 ps either side of their branch's mean get
# a copy of their gate beside them, with the same clock, enable and test
# enable, and a leaf below it, which is then balanced like any branch. In
# trials, a leaf on the gate's own net had the ICGx1 drive the long wire,
# and the gate's other 103 registers came 140 ps late; a feed buffer at the
# gate ahead of the leaf left two registers 66 ps late, one stage more than
# their branch.
#
# The registers on one side of their branch's mean need not lie together: in
# release-1.2-2 the early registers of column 0's result gate were eight
# data flops in the south strip and four saturation flags 140 um north in
# the control column, and their copy and leaf at the middle drove 100 um of
# wire each way (83 ps of clock slew at TT against 60). The registers of a
# side are first split into clusters, joined where two lie within 20 um of
# each other, and each cluster gets a copy of its own.
set far_limit 12.0
set cluster_reach [expr {20 * $dbu}]

# Single-linkage clusters of flops by Manhattan distance
proc flop_clusters {flops reach} {
  set clusters {}
  set left $flops
  while {[llength $left]} {
    set left [lassign $left first]
    set cluster [list $first]
    set frontier [list $first]
    while {[llength $frontier]} {
      set frontier [lassign $frontier flop]
      lassign [$flop getLocation] x y
      set rest {}
      foreach other $left {
        lassign [$other getLocation] ox oy
        if {abs($ox - $x) + abs($oy - $y) <= $reach} {
          lappend cluster $other
          lappend frontier $other
        } else {
          lappend rest $other
        }
      }
      set left $rest
    }
    lappend clusters $cluster
  }
  return $clusters
}

set arrivals [clock_arrivals $insertion]
set far [dict create]
dict for {inst record} $::registers {
  lassign $record branch arrival
  if {$branch eq "free" || ![string match */gate $branch]} {
    continue
  }
  set offset [expr {$arrival - [mean [dict get $arrivals $branch]]}]
  if {$offset > $far_limit} {
    dict lappend far [list $branch late] $inst
  } elseif {$offset < -$far_limit} {
    dict lappend far [list $branch early] $inst
  }
}
dict for {key side_flops} $far {
  lassign $key branch side
  set gate [$block findInst $branch]
  set index 0
  foreach flops [flop_clusters $side_flops $cluster_reach] {
    set xs [lmap flop $flops {lindex [$flop getLocation] 0}]
    set ys [lmap flop $flops {lindex [$flop getLocation] 1}]
    set suffix [expr {$index == 0 ? $side : "$side$index"}]
    incr index
    set name [stage_name $branch $suffix]_far_gate
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    $copy setLocation [expr {round([mean $xs])}] [expr {round([mean $ys])}]
    $copy setPlacementStatus PLACED
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set gated_net [odb::dbNet_create $block ${name}_clock]
    $gated_net setSigType CLOCK
    [$copy findITerm GCLK] connect $gated_net
    set leaf_net [clock_buffer ${name}_leaf [expr {[mean $xs] / $dbu}] [expr {[mean $ys] / $dbu}] $gated_net]
    foreach flop $flops {
      [$flop findITerm CLK] disconnect
      [$flop findITerm CLK] connect $leaf_net
    }
    puts "Far registers of $branch, $side: [llength $flops] of [llength $side_flops] behind copy $name"
  }
}

set step 18.0
set added 0
for {set round 0} {$round < 16} {incr round} {
  set arrivals [clock_arrivals $insertion]
  set means [dict create]
  dict for {branch values} $arrivals {
    dict set means $branch [mean $values]
  }
  if {$round == 0} {
    set target [dict get $means tiles]
    dict for {branch value} $means {
      puts [format "Branch %s: %d registers, mean %.1f ps" $branch [llength [dict get $arrivals $branch]] $value]
      if {$branch ni {free tiles} && [branch_offset $branch] == 0
          && ![string match *_far_gate $branch] && ![string match entry_copy_leaf_* $branch]} {
        set target [expr {max($target, $value)}]
      }
    }
  }
  puts [format "Round %d: target %.1f ps, tiles %.1f ps, free registers %.1f ps" $round $target \
    [dict get $means tiles] [dict get $means free]]
  set raised 0
  dict for {branch value} $means {
    set early [expr {$target + [branch_offset $branch] - $value}]
    if {$early <= $step / 2} {
      continue
    }
    set master [expr {$early > 100 ? $::delay_master : $::buffer_master}]
    switch $branch {
      tiles {
        set tile_root [delay_stage $tile_root tile_clock_delay_$round $master]
      }
      free {
        set free_root [delay_stage $free_root free_clock_delay_$round $master]
      }
      default {
        delay_stage [$block findInst $branch] [stage_name $branch $round] $master
      }
    }
    incr raised
  }
  incr added $raised
  if {$raised == 0} {
    break
  }
}
puts "Branch balance: $added delay stages"
set arrivals [clock_arrivals $insertion]
dict for {branch values} $arrivals {
  puts [format "Branch %s: %d registers, %.1f to %.1f ps" $branch [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Clock buffers apart
#
# The latency-balancing chains put up to 20 BUFx12f side by side in one row
# of a channel, where the M1 and M2 rails meet the grid only every 5.4 um:
# 12 mV of VSS drop there on a routed estimate. A micron of padding
# spreads them over the rails.
set_placement_padding -masters BUFx12f_ASAP7_75t_L -left 10 -right 10

global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source $::env(POST_CTS_TCL)

orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
file copy -force $::env(RESULTS_DIR)/4_1_cts.odb $::env(RESULTS_DIR)/4_cts.odb
