# One step of the top ECO's corner repair, in a session of its own
#
# flow/cbfp_array/eco.tcl starts this script on its written database,
# ECO_RESULTS/6_1_fill.odb, in rounds (ECO_ROUND), each a check and then,
# where it found any, a routing step (ECO_CORNER_STEP). The check runs the
# router's checker over the whole die, and writes to
# REPORTS_DIR/eco_corners_ROUND.nets both nets of each marker that names two
# nets, one of which the ECO routed (REPORTS_DIR/eco_nets.rpt). The routing
# step routes those nets again with every other net held, and writes the
# database again.
#
# The router keeps the design as it first saw it in a session, so the check
# and the routing each get a session of their own: in the ECO's routing
# session the checker read no marker at all and a second detailed_route
# stopped on the held nets' guides (DRT-0218), and after a check in the
# same session the router took every net as its own to route (22 GB,
# against 3 GB for eight nets alone).

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(ECO_RESULTS)/6_1_fill.odb
set_thread_count $::env(NUM_CORES)
source $::env(PROJECT_DIR)/flow/cbfp_array/eco_route.tcl
set block [ord::get_db_block]
set round $::env(ECO_ROUND)

set routed {}
set stream [open $::env(REPORTS_DIR)/eco_nets.rpt]
foreach name [split [read $stream] \n] {
  if {$name ne ""} {
    dict set routed $name 1
  }
}
close $stream
if {[dict size $routed] == 0} {
  error "ECO: $::env(REPORTS_DIR)/eco_nets.rpt names no net"
}

set nets_file $::env(REPORTS_DIR)/eco_corners_$round.nets

if {$::env(ECO_CORNER_STEP) eq "route"} {
  set stream [open $nets_file]
  set again [split [string trim [read $stream]] \n]
  close $stream
  if {[llength $again] == 0} {
    error "ECO: $nets_file names no net to route"
  }
  remove_fillers
  foreach name $again {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "ECO: $nets_file names $name, which is no net"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  route_nets $again
  set markers [detailed_route_num_drvs]
  if {$markers > 0} {
    error "ECO: $markers routing markers remain, see $::env(REPORTS_DIR)/eco_drc.rpt"
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  set stream [open $::env(REPORTS_DIR)/eco_nets.rpt a]
  puts $stream [join $again \n]
  close $stream
  orfs_write_db $::env(ECO_RESULTS)/6_1_fill.odb
} elseif {$::env(ECO_CORNER_STEP) eq "check"} {
  set report $::env(REPORTS_DIR)/eco_corners_$round.rpt
  file delete $report
  drt::check_drc -output_file $report -marker_name eco_corners
  set category [$block findMarkerCategory eco_corners]
  if {$category eq "NULL" || ![file exists $report]} {
    error "ECO: the router's checker left no markers or report"
  }
  set stream [open $report]
  set text [read $stream]
  close $stream

  # The report gives each marker as 'violation type: TYPE', then 'srcs:' with
  # its sources (net:NAME, by the database's own names) and its box.
  set again {}
  set count 0
  foreach line [split $text \n] {
    if {[string match "violation type:*" $line]} {
      incr count
      set type [string trim [string range $line 15 end]]
    } elseif {[regexp {^\s*srcs:} $line]} {
      set names [lsort -unique [lmap source [regexp -all -inline {net:\S+} $line] { string range $source 4 end }]]
      set routed_here 0
      foreach name $names {
        if {[dict exists $routed $name]} {
          set routed_here 1
        }
      }
      if {[llength $names] >= 2 && $routed_here} {
        puts "ECO: $type between [join $names { and }]"
        foreach name $names {
          dict set again $name 1
        }
      }
    }
  }
  if {$count != [$category getMarkerCount]} {
    error "ECO: $count markers read from $report, where the checker counted [$category getMarkerCount]"
  }
  set again [dict keys $again]
  puts "ECO: round $round: $count markers, [llength $again] nets at markers between a routed net and another"
  set stream [open $nets_file w]
  puts -nonewline $stream [join $again \n]
  close $stream
} else {
  error "ECO: ECO_CORNER_STEP is $::env(ECO_CORNER_STEP), not check or route"
}
