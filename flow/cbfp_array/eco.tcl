# cbfp_array ECO on the routed top: slew, setup and hold repair, routed again only where it changed
#
# Reads the flow's 6_final.odb and writes 6_1_fill.odb and 6_1_fill.sdc to
# ECO_RESULTS, a flow variant of its own, whose final report and GDS the
# flow then makes as for any routed database.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# Sign-off's functional mode
#
# The flow leaves scan_en free, so that shift paths get hold repair, and
# then times the tiles' scan_en pins at the functional period, which
# sign-off never does (both of its modes hold scan_en). Repair here works
# on what sign-off times in its main mode.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
remove_fillers

# A cell keeps its wiring when its outline, its pins and obstructions on
# the routing layers, and its place stay the same, as in a swap between
# threshold flavors, whose cells differ only on the implant layers.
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

source $::env(PROJECT_DIR)/flow/cbfp_array/eco_route.tcl

# Layout before the repair
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [cell_state $inst]
}
set connections {}
foreach net [$block getNets] {
  dict set connections [$net getName] [net_pins $net]
}

# Parasitics
#
# The incremental global route starts before the first edit, since it
# learns of changed nets only from edits made while it runs. Its estimate
# serves the nets that the repair changes; every other net keeps the
# extracted parasitics read over it.
global_route -start_incremental
estimate_parasitics -global_routing
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
report_check_types -max_slew -max_capacitance -violators

# Slew and capacitance repair
#
# The global-route estimate of a new channel net read more than a fifth
# under its extraction, hence the wide slew margin. Repair works only on
# the nets with a pin over its limit on the extracted layout, and every
# other net is held by set_dont_touch meanwhile. With the margin alone it
# also buffered nets that met their limits: 164 on array-route-4's
# database, and 63 on array-route-5's, where one of them then missed
# (tile (2,1) ctl_valid at 131.1 ps, its new wire routed 84 um on M3 where
# the old one ran on M5).
set design_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "ECO: $design_misses pins over their slew or capacitance limit"
if {$design_misses > 0} {
  with_output_to_variable limit_report { report_check_types -max_slew -max_capacitance -violators }
  set over_nets {}
  foreach line [split $limit_report \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    # The instance's brackets are part of its name; the port's are a bus index.
    set slash [string last / $pin_name]
    set instance [string map {[ \\[ ] \\]} [string range $pin_name 0 [expr {$slash - 1}]]]
    set pin [get_pins -quiet $instance/[string range $pin_name [expr {$slash + 1}] end]]
    if {[llength $pin] != 1 || [llength [get_nets -quiet -of_objects $pin]] != 1} {
      error "ECO: the limit report names $pin_name, which is not one connected pin"
    }
    dict set over_nets [get_full_name [get_nets -of_objects $pin]] 1
  }
  if {[dict size $over_nets] == 0} {
    error "ECO: $design_misses pins over their limits, but none read from the report"
  }
  set held_nets {}
  foreach net [get_nets -hierarchical *] {
    if {![dict exists $over_nets [get_full_name $net]]} {
      lappend held_nets $net
    }
  }
  puts "ECO: repair on [dict size $over_nets] nets, [llength $held_nets] held"
  set_dont_touch $held_nets
  repair_design -slew_margin 30 -cap_margin 10
  unset_dont_touch $held_nets
}

# Setup repair
#
# Release 1.2's first top came out of this stage at -0.95 ps where the
# repair had left +10.6 ps on its estimate (the issue code into tile (3, 3)),
# and hold at +3.5 ps where it had left +5.0; the goals are +5 ps each. The
# margins therefore cover the 11.5 ps and 1.5 ps that routing and extraction
# took there, on top of the goal.
repair_timing -setup -setup_margin 17 -skip_buffer_removal

# A cell that the repair swaps to another threshold keeps its nets' wiring,
# but the repair then times those nets on global routing's estimate. With
# the margins above, the issue code into tile (3, 3) read +17.9 ps after the
# repair and -0.8 ps once extracted, unchanged by the swaps: its 75 ps wire
# into a BUFx6f was never judged as drawn. The extraction is therefore read
# again over every net that it still fits, and the repair runs once more.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
report_worst_slack -max -digits 2
repair_timing -setup -setup_margin 17 -skip_buffer_removal

# The second setup round's resized cells are timed on global routing's
# estimate until the extraction is read again, which is done once more
# before hold repair. In release-1.2-3 the setup rounds sized
# sequencer/issue_code[2] up (SDFHx2 to SDFHx4, 14 ps less clock-to-output
# at SS), hold repair read +8.2 ps over every endpoint, and the routed,
# extracted result read +3.66 ps at SS into sequencer/port_issue, under the
# +5 ps goal; with the extraction read again here it read +3.65 ps, so the
# estimate was not the cause, and the hold margin below is raised instead.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2

# Hold repair, with more margin at the compute inputs
#
# The input budgets count from the register whose clock arrives nearest the
# mean arrival. Sign-off picks it at the top, which sees the tiles through
# their views; flat timing picks it among every flop of the die. In
# array-route-5 flat timing's reference at FF came 14.4 ps earlier, and
# this session, with both corners loaded, read the worst input (op_code[2]
# into sequencer/issue_code) 6.9 ps kinder than sign-off: flat hold missed
# by 5.9 ps on four inputs that sign-off passed. In this session only, the
# compute inputs' earliest arrival is therefore taken 20 ps before the
# budget's, so that their hold repair leaves room for both references. The
# constraints written with the database are the flow's own.
set early_inputs [get_ports {op_valid core_stall op_code* op_acc* op_a_exp* op_b_exp* op_a_data* op_b_data*}]
for {set chain 0} {$chain < 20} {incr chain} {
  lappend early_inputs {*}[get_ports "scan_in\[$chain\]"]
}
set_input_delay {*}[at_mean_arrival clk] -min -20 $early_inputs

# The platform bars the delay cells with every *xp* cell.
unset_dont_use [get_lib_cells HB*]
#
# The margin is 13 ps: at 8 ps, release-1.2-3's hold repair left +8.2 ps
# on this session's timing and the routed, extracted top read +3.65 ps at
# SS (sequencer/port_issue, from the issue code's register), so routing
# and extraction took up to 4.6 ps there.
repair_timing -hold -hold_margin 13 -skip_buffer_removal

# Placement of new and resized cells
#
# Every other cell is locked, so that only the new and resized ones move.
# A repair buffer on a net over a tile can lie 35 um from the nearest
# channel, beyond the legalizer's default reach of 27 um.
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
#
# A net is routed again when a pin was added or removed, or when one of its
# cells is new, moved or of another outline. The nets at a cell swapped
# between threshold flavors lose their wiring in the swap and are routed
# with the rest on their new guides.
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name] || [dict get $cells $name] ne [cell_state $inst]} {
    dict set changed_cells $name 1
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
puts "ECO: [dict size $changed_cells] cells new, moved or of another outline; [llength $touched] nets to route"
set stream [open $::env(REPORTS_DIR)/eco_nets.rpt w]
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

# Wiring over changed cells
#
# A held wire over a changed cell can leave one of its pins without access
# (DRT-1231) or in a short that the router cannot clear, since it may not
# move the held wire. Nets with wiring on M1 or M2 over a changed cell are
# therefore routed again as well, on their old guides.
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
puts "ECO: [llength $covering] routed nets run over changed cells"
set stream [open $::env(REPORTS_DIR)/eco_nets.rpt a]
puts $stream [join $covering \n]
close $stream

set eco_results $::env(ECO_RESULTS)
file mkdir $eco_results
# The flow's own constraints go on unchanged, without this session's mode.
proc write_eco_database {} {
  orfs_write_db $::env(ECO_RESULTS)/6_1_fill.odb
  foreach name {6_1_fill.sdc 6_final.sdc} {
    file copy -force $::env(RESULTS_DIR)/6_final.sdc $::env(ECO_RESULTS)/$name
  }
}

# With nothing changed, the routed database goes on as it was.
if {[dict size $changed_cells] == 0} {
  filler_placement $::env(FILL_CELLS)
  global_connect
  puts "ECO: no cell changed, the routed database is kept"
  write_eco_database
  return
}

# Routing
route_nets [concat $touched $covering]
set markers [detailed_route_num_drvs]

filler_placement $::env(FILL_CELLS)
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# The database is written before extraction: OpenRCX orders every net's
# wiring again as it extracts, and in array-route-5 the database written
# after it failed minimum area and V1 enclosure on 9,938 nets that the ECO
# never routed (net access: one M2 segment split in two at a via). The
# flow's final report extracts the written database in a session of its
# own, as for any routed database. Threshold swaps on the extracted layout,
# which this stage made until then, went with it.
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
  error "ECO: $markers routing markers remain, see $::env(REPORTS_DIR)/eco_drc.rpt"
}
write_eco_database

# Extraction, for this log only
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set eco_spef $eco_results/eco.spef
write_spef $eco_spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $eco_spef
  report_checks -path_delay min_max -scenes $corner -group_path_count 2 -format end
}
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
report_check_types -max_slew -max_capacitance -violators

# Convex corners against held wiring
#
# The router keeps its new wiring at the layer's spacing from the held
# obstructions but does not check convex corners against them (see
# route_nets). In release-1.2-3 sign-off's routing check found four such
# items, each between a net that this stage routed and a held one, all at a
# via's M2 or M3 end one track away. The router's checker sees them once the
# held nets have their wiring back. Each round (flow/cbfp_array/
# eco_corners.tcl, a session of its own) checks the written database and
# routes again both nets of each marker between a net that this stage
# routed and another. Markers that name one net alone, or two held ones, are
# left to sign-off: on release-1.2-3's ECO database the checker, run over
# the whole die, gave 184 markers, of which only those four named a routed
# net and another net, and sign-off's routing check found only those four.
# A last round only checks, and its log names any nets still at a marker.
# The extraction above is from before these rounds; the final report
# extracts the database as written.
set rounds 3
proc corner_step {round step} {
  set ::env(ECO_ROUND) $round
  set ::env(ECO_CORNER_STEP) $step
  set log $::env(LOG_DIR)/6_eco_corners_${round}_$step.log
  if {[catch {exec $::env(OPENROAD_EXE) -no_init -exit $::env(PROJECT_DIR)/flow/cbfp_array/eco_corners.tcl >& $log} result]} {
    error "ECO: corner $step, round $round, failed, see $log: $result"
  }
}
for {set round 1} {$round <= $rounds + 1} {incr round} {
  corner_step $round check
  set stream [open $::env(REPORTS_DIR)/eco_corners_$round.nets]
  set again [string trim [read $stream]]
  close $stream
  if {$again eq ""} {
    puts "ECO: corner round $round: no marker between a routed net and another"
    break
  }
  if {$round > $rounds} {
    puts "ECO: after $rounds corner rounds, nets still at markers: [join [split $again \n] {, }]"
  } else {
    puts "ECO: corner round $round routes again: [join [split $again \n] {, }]"
    corner_step $round route
  }
}
