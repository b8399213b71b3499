# cbfp_array counter clear ECO on release 1.0's routed top
#
# Reads the eco variant's 6_final.odb, release 1.0's final database, and
# writes 6_1_fill.odb and 6_1_fill.sdc to ECO_RESULTS, the counter_clear
# variant, whose final report and GDS the flow then makes.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# Repair works on what sign-off times in its main mode.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
remove_fillers

# The procs below are those of eco.tcl, the release's own ECO stage, copied
# so that the released script stays as it was.
proc cell_state {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {![info exists ::master_shapes($name)]} {
    set shapes [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend shapes [list [$mterm getName] [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    foreach box [$master getObstructions] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] in {ROUTING CUT}} {
        lappend shapes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set ::master_shapes($name) [lsort $shapes]
  }
  return [list $::master_shapes($name) [$inst getOrigin] [$inst getOrient]]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc restore_guides {net guides} {
  foreach entry $guides {
    lassign $entry layer via_layer box congested jumper connected
    set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $connected
  }
}

# Detailed routing of the named nets alone
#
# The detailed router's first two passes cover the whole die, whatever it
# has to route (45 minutes each here), and it flags markers on routed nets
# that it may not change, which then never clear. Every other routed net is
# therefore held: its wiring is taken off and stands meanwhile as routing
# obstructions of the same shapes, the net is marked special so that the
# router leaves it alone, and it gets its own wiring and guides back
# afterwards. The router rejects guides on a special net (DRT-0218), so
# they are set aside meanwhile.
#
# Held wiring was first kept as the special net's own wiring. The router
# keeps new wiring at the layer's spacing from that, but it did not check
# the convex corners on M2 and M3 (20 nm apart) against it: from
# array-route-5's routed database, ECO trials left six and one such items,
# each between a routed and a held net, while the router counted none.
# Against obstructions of the same shapes, rerouting trial 1's 157 nets
# left two of the six, both on M2; the other ways tried are in
# runs/array-eco-5.rst.
proc route_nets {names} {
  set block [ord::get_db_block]
  set routed {}
  foreach name $names {
    dict set routed $name 1
  }

  set held {}
  set obstructions {}
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set paths [odb::dbWirePathItr]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL" || [dict exists $routed [$net getName]]} {
      continue
    }
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          # A via's metal above and below and its cuts, at its place
          #
          # With the metal alone, the router placed a new V3 cut closer
          # to a held one than the cut spacing table allows, and only
          # sign-off's routing check saw it (counter-clear-1).
          set point [$path_shape cget -point]
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          foreach box [$via getBoxes] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getType] in {ROUTING CUT}} {
              lappend obstructions [odb::dbObstruction_create $block $layer \
                [expr {[$point getX] + [$box xMin]}] [expr {[$point getY] + [$box yMin]}] \
                [expr {[$point getX] + [$box xMax]}] [expr {[$point getY] + [$box yMax]}]]
            }
          }
        } else {
          lappend obstructions [odb::dbObstruction_create $block [$shape getTechLayer] \
            [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
    set guides {}
    foreach guide [$net getGuides] {
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
        [$guide isJumper] [$guide isConnectedToTerm]]
    }
    $net clearGuides
    $wire detach
    $net setSpecial
    dict set held [$net getName] [list $wire $guides]
  }
  puts "ECO: routing [dict size $routed] nets, [dict size $held] routed nets held as [llength $obstructions] obstructions"

  # The router writes pin access back to the database when it ends, and
  # crashed there (dbITerm::setAccessPoint) on the access points that the
  # routed database already holds, so they are cleared first.
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      $iterm clearPrefAccessPoints
    }
  }
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set patterns 0
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          set patterns [expr {max($patterns, [llength [$mpin getPinAccess]])}]
        }
      }
      for {set pattern 0} {$pattern < $patterns} {incr pattern} {
        $master clearPinAccess $pattern
      }
    }
  }

  # A marker against a held wire never clears, since the router may not
  # move it. Ten passes settle the rest.
  set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/counter_clear_drc.rpt -droute_end_iter 10 -verbose 1} result]

  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  dict for {name entry} $held {
    lassign $entry wire guides
    set net [$block findNet $name]
    $net clearSpecial
    $wire attach $net
    restore_guides $net $guides
  }
  if {$failed} {
    error $result
  }
}


# Layout before the change
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [cell_state $inst]
}
set connections {}
foreach net [$block getNets] {
  dict set connections [$net getName] [net_pins $net]
}

# The incremental global route starts before the first edit, since it
# learns of changed nets only from edits made while it runs.
global_route -start_incremental
puts "ECO: before the change"
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2

# Netlist edits
proc find_pin {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "ECO: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: $inst_name has no pin $pin"
  }
  return $iterm
}

proc pin_net {inst_name pin} {
  set net [[find_pin $inst_name $pin] getNet]
  if {$net eq "NULL"} {
    error "ECO: $inst_name/$pin is not connected"
  }
  return $net
}

proc move_pin {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# A gate is named after its output net with _gate added. Where a gate and
# a net share a name, OpenSTA reads the net's nodes in the extraction as
# that gate's pins (STA-1652) and drops their coupling.
proc add_gate {name master_name inputs} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master ${name}_gate]
  set output [odb::dbNet_create $block $name]
  [$inst findITerm Y] connect $output
  dict for {pin net} $inputs {
    [$inst findITerm $pin] connect $net
  }
  lappend ::added_gates $inst
  return $output
}

# A new gate goes to the mean place of the gates that drive its inputs and
# of its loads, and the legalizer then finds it a site nearby.
proc place_gate {inst} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ![$other_inst isPlaced]} {
        continue
      }
      if {[$iterm isInputSignal] ? [$other isOutputSignal] : [$other isInputSignal]} {
        set box [$other_inst getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
  }
  if {$count == 0} {
    error "ECO: nothing placed around [$inst getName]"
  }
  set master [$inst getMaster]
  $inst setLocation [expr {$x / $count - [$master getWidth] / 2}] [expr {$y / $count - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

set added_gates {}

# Crossing decode
#
# A write to a word from 4 to 8 now crosses. The slave's two state flops
# take the decoded crossing at _357_ (to WAITING) and _373_ (to
# ERROR_FIRST); each gets the new term ORed in.
set hwrite [pin_net ahb/_354_ A2]
set counter_word [add_gate counter_clear_word AO32x1_ASAP7_75t_R [dict create \
  A1 [pin_net ahb/_381_ A] A2 [pin_net ahb/_354_ B] A3 [pin_net ahb/_354_ C] \
  B1 [pin_net ahb/_354_ A1] B2 [pin_net ahb/_362_ A]]]
set to_waiting [add_gate counter_clear_to_waiting AO21x1_ASAP7_75t_R [dict create \
  A1 $hwrite A2 $counter_word B [pin_net ahb/_357_ A2]]]
move_pin [find_pin ahb/_357_ A2] $to_waiting
set to_error [add_gate counter_clear_to_error AO21x1_ASAP7_75t_R [dict create \
  A1 $hwrite A2 $counter_word B [pin_net ahb/_373_ D]]]
move_pin [find_pin ahb/_373_ D] $to_error

# Revision bits
#
# ID's bit 8 goes from 1 to 0 and bit 9 from 0 to 1. The OR gate that sets
# bit 8 on an ID read and the AND gate that clears bit 9 swap their flops
# and their other inputs.
# names in the database escape their brackets
set bit8 {ahb/hrdata\[8\]$_SDFFE_PP1P_}
set bit9 {ahb/hrdata\[9\]$_SDFFE_PP0P_}
set and_output [pin_net ahb/_317_ Y]
set or_output [pin_net ahb/_320_ Y]
set bit8_data [pin_net ahb/_320_ B]
set bit9_data [pin_net ahb/_317_ B]
move_pin [find_pin $bit8 D] $and_output
move_pin [find_pin $bit9 D] $or_output
move_pin [find_pin ahb/_317_ B] $bit8_data
move_pin [find_pin ahb/_320_ B] $bit9_data

# Counter clear decode: a crossed write with its word address from 4 to 8
set counter_address [add_gate counter_clear_address NAND2x1_ASAP7_75t_R [dict create \
  A [pin_net registers/_0845_ Y] B [pin_net registers/_0852_ Y]]]
set clear_n [add_gate counter_clear_n NAND3x1_ASAP7_75t_R [dict create \
  A [pin_net registers/_1533_ A] B [pin_net registers/_1533_ B] C $counter_address]]
set clear [add_gate counter_clear INVx1_ASAP7_75t_R [dict create A $clear_n]]

# Compute reset tree
#
# Each net's polarity: 1 where it equals reset_n, 0 where it is inverted.
set reset_polarity {}
set root [find_pin {compute_reset/reset_n$_DFF_P_} QN]
set pending [list [list [$root getNet] 0]]
while {[llength $pending] > 0} {
  set pending [lassign $pending entry]
  lassign $entry net polarity
  dict set reset_polarity [$net getName] $polarity
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [$master getName] -> kind]} {
      set output [[[$iterm getInst] findITerm Y] getNet]
      lappend pending [list $output [expr {$kind eq "INV" ? 1 - $polarity : $polarity}]]
    }
  }
}
puts "ECO: compute reset tree of [dict size $reset_polarity] nets"

# Reset pins in a register's own fan-in
#
# Every counter bit's next state, and every counter gate's enable, takes
# the synchronous reset at a gate of its own fan-in cone, one that drives
# nothing else. Masking those reset pins with the clear gives
# count <= 0 on either. A reset pin on a gate that other logic shares
# would clear that logic too, so it stops the stage.
proc own_reset_pins {iterm depth} {
  set net [$iterm getNet]
  if {[dict exists $::reset_polarity [$net getName]]} {
    return [list $iterm]
  }
  set driver {}
  set loads 0
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver $other
    } elseif {[$other isInputSignal]} {
      incr loads
    }
  }
  if {$driver eq "" || $depth == 0} {
    return {}
  }
  set inst [$driver getInst]
  if {[[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]]} {
    return {}
  }
  set found {}
  foreach input [$inst getITerms] {
    if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
      continue
    }
    if {$loads > 1} {
      if {[dict exists $::reset_polarity [[$input getNet] getName]]} {
        error "ECO: [$inst getName], shared by [$net getName], takes the reset"
      }
      continue
    }
    lappend found {*}[own_reset_pins $input [expr {$depth - 1}]]
  }
  return $found
}

set masked {}
set counter_bits 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^registers/g_counter\\\[\d\\\]\.count\\\[\d+\\\]} $name]} {
    set pin D
    incr counter_bits
  } elseif {[regexp {^registers/g_counter\\\[\d\\\]\.counter_gate/gate$} $name]} {
    set pin ENA
  } else {
    continue
  }
  set pins [own_reset_pins [$inst findITerm $pin] 3]
  if {[llength $pins] == 0} {
    error "ECO: no reset pin of its own ahead of $name/$pin"
  }
  foreach iterm $pins {
    dict lappend masked [[$iterm getNet] getName] $iterm
  }
}
if {$counter_bits != 160} {
  error "ECO: $counter_bits counter bits found, 160 expected"
}

set mask_index 0
dict for {net_name pins} $masked {
  set reset_net [$block findNet $net_name]
  if {[dict get $reset_polarity $net_name]} {
    set masked_net [add_gate counter_clear_reset_n_$mask_index AND2x2_ASAP7_75t_R [dict create A $reset_net B $clear_n]]
  } else {
    set masked_net [add_gate counter_clear_reset_$mask_index OR2x2_ASAP7_75t_R [dict create A $reset_net B $clear]]
  }
  foreach iterm $pins {
    move_pin $iterm $masked_net
  }
  incr mask_index
}

foreach inst $added_gates {
  place_gate $inst
}
puts "ECO: [llength $added_gates] gates added, [dict size $masked] reset nets masked at [llength [concat {*}[dict values $masked]]] pins"

# Repair of what the change broke
#
# Only the new nets and those whose pins moved may change. Every other net
# is held by set_dont_touch meanwhile, so repair cannot reach the released
# logic.
set changed_nets {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net])} {
    dict set changed_nets $name 1
  }
}
set held_nets {}
foreach net [get_nets -hierarchical *] {
  if {![dict exists $changed_nets [get_full_name $net]]} {
    lappend held_nets $net
  }
}
puts "ECO: [dict size $changed_nets] nets changed, [llength $held_nets] held"

# Parasitics
#
# The changed nets take the placement's estimate, and every other net the
# extraction of the released layout. After edits made outside the resizer,
# repair stopped with EST-0104 (inconsistent parasitics state) on the
# global route's estimate, which this session's incremental global route
# cannot give before it ends (EST-0005). The extraction is read without
# the changed nets, whose wiring it no longer describes.
estimate_parasitics -placement
set spef_in [open $::env(RESULTS_DIR)/6_final.spef]
set spef_out [open $::env(OBJECTS_DIR)/counter_clear_held.spef w]
set skipping 0
set skipped 0
while {[gets $spef_in line] >= 0} {
  if {[regexp {^(\*[0-9]+) (\S+)$} $line -> index name] && [dict exists $changed_nets $name]} {
    dict set changed_index $index 1
  } elseif {[regexp {^\*D_NET (\S+) } $line -> index] && [info exists changed_index] && [dict exists $changed_index $index]} {
    set skipping 1
    incr skipped
  }
  if {!$skipping} {
    puts $spef_out $line
  } elseif {$line eq "*END"} {
    set skipping 0
  }
}
close $spef_in
close $spef_out
puts "ECO: $skipped changed nets left out of the extraction"
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OBJECTS_DIR)/counter_clear_held.spef
}
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2

set_dont_touch $held_nets
repair_design -slew_margin 30 -cap_margin 10
repair_timing -setup -setup_margin 5 -skip_buffer_removal
unset_dont_use [get_lib_cells HB*]
repair_timing -hold -hold_margin 5 -skip_buffer_removal
unset_dont_touch $held_nets

# Placement of new and resized cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells $name]
      && [dict get $cells $name] eq [cell_state $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {50 50}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets to route again
set changed_cells {}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name]} {
    dict set changed_cells $name 1
  } elseif {[dict get $cells $name] ne [cell_state $inst]} {
    dict set changed_cells $name 1
    lappend moved $name
  }
}
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set changed [expr {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
      set changed 1
    }
  }
  if {$changed} {
    lappend touched $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "ECO: [dict size $changed_cells] cells new or changed, [llength $moved] base cells changed: $moved"
puts "ECO: [llength $touched] nets to route"
set stream [open $::env(REPORTS_DIR)/counter_clear_nets.rpt w]
puts $stream [join $touched \n]
close $stream

global_route -end_incremental

set unguided {}
foreach name $touched {
  set net [$block findNet $name]
  if {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unguided $name
  }
}
if {[llength $unguided] > 0} {
  error "ECO: the incremental global route left [llength $unguided] changed nets without guides: [lrange $unguided 0 9]"
}

# Wiring over new cells
#
# A held wire over a new cell can leave one of its pins without access
# (DRT-1231) or in a short that the router cannot clear, so nets with
# wiring on M1 or M2 over a new cell are routed again too, on their old
# guides.
set bin_size 5000
set bins {}
dict for {name value} $changed_cells {
  set box [[$block findInst $name] getBBox]
  set outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  for {set i [expr {[$box xMin] / $bin_size}]} {$i <= [$box xMax] / $bin_size} {incr i} {
    for {set j [expr {[$box yMin] / $bin_size}]} {$j <= [$box yMax] / $bin_size} {incr j} {
      dict lappend bins $i,$j $outline
    }
  }
}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set paths [odb::dbWirePathItr]
set covering {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  set over 0
  $paths begin $wire
  while {!$over && [$paths getNextPath $path]} {
    while {!$over && [$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layer [$via getBottomLayer]
      } else {
        set layer [$shape getTechLayer]
      }
      if {[$layer getRoutingLevel] > 2} {
        continue
      }
      for {set i [expr {[$shape xMin] / $bin_size}]} {$i <= [$shape xMax] / $bin_size} {incr i} {
        for {set j [expr {[$shape yMin] / $bin_size}]} {$j <= [$shape yMax] / $bin_size} {incr j} {
          if {![dict exists $bins $i,$j]} {
            continue
          }
          foreach outline [dict get $bins $i,$j] {
            lassign $outline x1 y1 x2 y2
            if {[$shape xMin] < $x2 && [$shape xMax] > $x1 && [$shape yMin] < $y2 && [$shape yMax] > $y1} {
              set over 1
            }
          }
        }
      }
    }
  }
  if {$over} {
    lappend covering [$net getName]
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [llength $covering] routed nets run over new cells"
set stream [open $::env(REPORTS_DIR)/counter_clear_nets.rpt a]
puts $stream [join $covering \n]
close $stream

# Routing
route_nets [concat $touched $covering]
set markers [detailed_route_num_drvs]

filler_placement $::env(FILL_CELLS)
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/counter_clear_antennas.log

set unrouted {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted] > 0} {
  error "ECO: [llength $unrouted] nets without wiring: [lrange $unrouted 0 9]"
}
if {$markers > 0} {
  error "ECO: $markers routing markers remain, see $::env(REPORTS_DIR)/counter_clear_drc.rpt"
}

# The database is written before extraction, which orders every net's
# wiring again (see eco.tcl), and the flow's final report extracts it in a
# session of its own.
file mkdir $::env(ECO_RESULTS)
orfs_write_db $::env(ECO_RESULTS)/6_1_fill.odb
foreach name {6_1_fill.sdc 6_final.sdc} {
  file copy -force $::env(RESULTS_DIR)/6_final.sdc $::env(ECO_RESULTS)/$name
}

# Extraction, for this log only
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set eco_spef $::env(ECO_RESULTS)/counter_clear.spef
write_spef $eco_spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $eco_spef
}
puts "ECO: after the change"
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
report_check_types -max_slew -max_capacitance -violators
