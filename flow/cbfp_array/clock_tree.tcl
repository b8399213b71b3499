# cbfp_array clock tree on the database with the scan chains

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_6_scan.odb 3_place.sdc
read_sdc $::env(TIMING_SDC)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set ::buffer_master [$db findMaster BUFx12f_ASAP7_75t_L]

# The tree is routed on M5 and up, at a third of the platform's resistance
# for clock wires.
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)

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
# is built below.
foreach column [dict keys $tiles] {
  foreach row [dict keys [dict get $tiles $column]] {
    [[dict get $tiles $column $row] findITerm clk] disconnect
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
  }
}

# Trunk delay
#
# The tiles' registers see their pins' arrival plus the tile's own insertion
# delay, which its Liberty view gives as the clock tree path. Buffers ahead of
# the register tree's root or the tile tree's root bring the mean arrival of
# the top's registers to that of the tiles' registers or just after it, so
# that the top's boundary registers are never clocked earlier than the tiles'.
proc view_insertion {view} {
  set file [open $view]
  set text [read $file]
  close $file
  set values [regexp -all -inline {_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text]
  set delays [lmap {match value} $values {set value}]
  return [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
}

# Mean arrival at the top's registers and at the tiles' registers, slow corner
proc clock_means {insertion} {
  estimate_parasitics -placement
  set ::clock_tree_built 1
  sta::set_propagated_clock [sta::find_clock clk]
  set registers {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    lappend registers [expr {[dict get $corners slow] * 1e12}]
  }
  set tiles {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set vertex [lindex [[sta::find_pin "[$inst getName]/clk"] vertices] 0]
      lappend tiles [expr {[dict get [::clock_arrival::at_vertex $vertex rise] clk slow] * 1e12 + $insertion}]
    }
  }
  set means [list [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}] \
    [expr {[tcl::mathop::+ {*}$tiles] / [llength $tiles]}]]
  puts [format "Clock arrival at the slow corner: top registers %.1f ps, tile registers %.1f ps" {*}$means]
  return $means
}

# A delay buffer ahead of a tree's root, which it returns as the new root
proc delay_stage {root name} {
  set block [ord::get_db_block]
  set input [[$root findITerm A] getNet]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$root findITerm A] disconnect
  [$root findITerm A] connect $net
  set buffer [odb::dbInst_create $block $::buffer_master $name]
  $buffer setLocation {*}[$root getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  return $buffer
}

proc remove_stage {buffer} {
  set input [[$buffer findITerm A] getNet]
  set net [[$buffer findITerm Y] getNet]
  set root [[lindex [$net getITerms] 0] getInst]
  if {$root eq $buffer} {
    set root [[lindex [$net getITerms] 1] getInst]
  }
  odb::dbInst_destroy $buffer
  [$root findITerm A] disconnect
  odb::dbNet_destroy $net
  [$root findITerm A] connect $input
}

set insertion [view_insertion [lindex $::env(SLOW_LIB_FILES) end]]
lassign [clock_means $insertion] register_mean tile_mean
set stages 0
while {$register_mean < $tile_mean && $stages < 20} {
  set register_root [delay_stage $register_root register_clock_delay_$stages]
  incr stages
  lassign [clock_means $insertion] register_mean tile_mean
}
while {$register_mean > $tile_mean && $stages < 20} {
  set previous $tile_root
  set tile_root [delay_stage $tile_root tile_clock_delay_$stages]
  incr stages
  lassign [clock_means $insertion] register_mean tile_mean
  if {$tile_mean > $register_mean} {
    remove_stage $tile_root
    set tile_root $previous
    incr stages -1
    lassign [clock_means $insertion] register_mean tile_mean
    break
  }
}
puts "Clock trunk: $stages delay buffers"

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
