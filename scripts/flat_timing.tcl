# Flat timing of cbfp_array with its 16 tiles at one corner

foreach name {FLAT_CORNER TILE_NETLIST TILE_SPEF ARRAY_NETLIST ARRAY_SPEF FLOW_HOME} {
  if {![info exists ::env($name)]} {
    puts "FLAT FAIL: $name is not set"
    exit 1
  }
}
set corner $::env(FLAT_CORNER)
# Hold is checked at both corners: at SS the tiles' views carry only the
# latest clock-to-output, so only flat timing judges hold across the
# boundaries there.
switch $corner {
  SS {
    set checks {setup max hold min}
  }
  FF {
    set checks {hold min}
  }
  default {
    puts "FLAT FAIL: corner $corner is neither SS (setup and hold) nor FF (hold)"
    exit 1
  }
}
set sdc constraints/cbfp_array.sdc
if {[info exists ::env(ARRAY_SDC)]} {
  set sdc $::env(ARRAY_SDC)
}
set folder build/flat/$corner
if {[info exists ::env(FLAT_FOLDER)]} {
  set folder $::env(FLAT_FOLDER)
}
set unannotated_limit 10
if {[info exists ::env(FLAT_UNANNOTATED)]} {
  set unannotated_limit $::env(FLAT_UNANNOTATED)
}
file mkdir $folder
set flat_failures {}

# inputs
set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set liberty {}
foreach flavour {L R SL} {
  foreach name [list AO_${flavour}VT_${corner}_nldm_211120.lib.gz INVBUF_${flavour}VT_${corner}_nldm_220122.lib.gz \
                  OA_${flavour}VT_${corner}_nldm_211120.lib.gz SEQ_${flavour}VT_${corner}_nldm_220123.lib \
                  SIMPLE_${flavour}VT_${corner}_nldm_211120.lib.gz] {
    lappend liberty $library/asap7sc7p5t_$name
  }
}
foreach file [concat $liberty $::env(TILE_NETLIST) $::env(ARRAY_NETLIST) $::env(TILE_SPEF) $::env(ARRAY_SPEF) $sdc] {
  if {![file readable $file]} {
    puts "FLAT FAIL: cannot read $file"
    exit 1
  }
}

# Liberty
suppress_msg 1212
foreach file $liberty {
  read_liberty $file
}

# netlists
# The tile comes in as a Verilog module, so that its cells and wires are
# timed where they stand rather than through its timing view.
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(ARRAY_NETLIST)
link_design cbfp_array

set tiles {}
for {set column 0} {$column < 4} {incr column} {
  for {set row 0} {$row < 4} {incr row} {
    set tile "g_column\[$column\].g_row\[$row\].tile"
    set instance [get_cells -quiet $tile]
    if {[llength $instance] != 1 || ![get_property $instance is_hierarchical] ||
        [get_property $instance ref_name] ne "cbfp_tile"} {
      puts "FLAT FAIL: $tile is not a linked cbfp_tile module"
      exit 1
    }
    lappend tiles $tile
  }
}

# Physical-only cells (taps) have no Liberty and no pins, and are left alone.
set unlinked {}
set leaf_count 0
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} continue
  incr leaf_count
  if {[get_property $cell liberty_cell] ne "NULL"} continue
  if {[llength [get_pins -quiet -of_objects $cell]] == 0} continue
  lappend unlinked "[get_full_name $cell] ([get_property $cell ref_name])"
}
puts "flat netlist: $leaf_count cells, [llength $tiles] tiles, [llength $unlinked] unlinked"
if {[llength $unlinked]} {
  puts "FLAT FAIL: cells without Liberty: [lrange $unlinked 0 9]"
  exit 1
}

# parasitics
#
# OpenSTA keeps a Verilog name's slash as an escaped character. A SPEF
# written with DIVIDER | holds such slashes bare, so each file is copied
# with DIVIDER / and the slashes escaped. While copying, the nets that
# reach a port (tile) or a tile pin (top) are kept for stitching.
proc copy_parasitics {source copy keep} {
  set input [open $source r]
  set output [open $copy w]
  set escape 0
  set in_header 1
  set in_map 0
  set header {}
  set names {}
  set units {C 1.0 R 1.0}
  set nets {}
  set net ""
  while {[gets $input line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      set escape [expr {$divider eq "|"}]
      set line "*DIVIDER /"
    } elseif {$escape} {
      regsub -all {([^\\])/} $line {\1\\/} line
    }
    puts $output $line
    if {[regexp {^\*([CR])_UNIT\s+(\S+)\s+(\S+)} $line -> kind value unit]} {
      set scale [dict get {FF 1e-15 PF 1e-12 NF 1e-9 OHM 1.0 KOHM 1e3 MOHM 1e6} [string toupper $unit]]
      dict set units $kind [expr {$value * $scale}]
    }
    if {$in_header} {
      if {[regexp {^\*(NAME_MAP|PORTS|D_NET|POWER_NETS|GROUND_NETS)} $line]} {
        set in_header 0
      } else {
        lappend header $line
        continue
      }
    }
    if {[string match {\*NAME_MAP*} $line]} {
      set in_map 1
      continue
    }
    if {$in_map} {
      if {[regexp {^\*(\d+)\s+(\S+)} $line -> id name]} {
        dict set names $id $name
        continue
      }
      if {[string trim $line] eq ""} continue
      set in_map 0
    }
    if {[regexp {^\*D_NET\s+(\S+)} $line -> name]} {
      set net [resolve_names $name $names]
      set section ""
      set kept 0
      set body {CONN {} CAP {} RES {}}
      continue
    }
    if {$net eq ""} continue
    if {[regexp {^\*(CONN|CAP|RES|INDUC)\s*$} $line -> section]} continue
    if {[string match {\*END*} $line]} {
      if {$kept} {
        foreach part {CAP RES} {
          dict set body $part [lmap entry [dict get $body $part] { resolve_names $entry $names }]
        }
        dict set nets $net $body
      }
      set net ""
      continue
    }
    if {[string trim $line] eq "" || $section ni {CONN CAP RES}} continue
    if {$section eq "CONN"} {
      set line [resolve_names $line $names]
      if {[regexp $keep $line]} {
        set kept 1
      }
    }
    dict lappend body $section $line
  }
  close $input
  close $output
  return [list $header $units $nets]
}

# name map references (*12, *12:3) as names
proc resolve_names {line names} {
  if {[string first * $line] < 0 || ![dict size $names]} {
    return $line
  }
  set words {}
  foreach word [split $line] {
    if {[regexp {^\*(\d+)(.*)$} $word -> id rest] && [dict exists $names $id]} {
      set word [dict get $names $id]$rest
    }
    lappend words $word
  }
  return [join $words]
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

# SPEF line as a list, backslashes kept
proc words {line} {
  return [regexp -all -inline {\S+} $line]
}

set tile_copy $folder/tile.spef
set array_copy $folder/array.spef
lassign [copy_parasitics $::env(TILE_SPEF) $tile_copy {^\*P }] tile_header tile_units tile_nets
lassign [copy_parasitics $::env(ARRAY_SPEF) $array_copy {^\*I \S*g_column\S*tile:}] array_header array_units array_nets

# tile ports and the tile nets behind them
set port_net {}
set tile_ports {}
dict for {net body} $tile_nets {
  foreach entry [dict get $body CONN] {
    if {[regexp {^\*P\s+(\S+)} $entry -> port]} {
      dict set port_net [plain $port] $net
      dict lappend tile_ports $net [plain $port]
    }
  }
}

# top nets at each tile pin
set pin_owner {}
dict for {net body} $array_nets {
  foreach entry [dict get $body CONN] {
    if {[regexp {^\*I\s+(\S+):(\S+)} $entry -> instance port] && [plain $instance] in $tiles} {
      dict set pin_owner "[plain $instance] [plain $port]" $net
    }
  }
}

# stitching
#
# OpenSTA joins a tile's port net to the top net outside that port, but a
# feedthrough joins two top nets, and only one of them is looked up for the
# driver. Each chain of top nets joined by tile wires is written out again
# as one net under every name in the chain, with the tile wires and the
# tiles' own nets at the chain's ends.
set parent {}
proc chain_root {net} {
  global parent
  while {[dict exists $parent $net]} {
    set net [dict get $parent $net]
  }
  return $net
}
foreach tile $tiles {
  dict for {net ports} $tile_ports {
    set first ""
    foreach port $ports {
      if {![dict exists $pin_owner "$tile $port"]} continue
      set root [chain_root [dict get $pin_owner "$tile $port"]]
      if {$first eq ""} {
        set first $root
      } elseif {$root ne $first} {
        dict set parent $root $first
      }
    }
  }
}
set chains {}
dict for {net body} $array_nets {
  dict lappend chains [chain_root $net] $net
}

set cap_scale [expr {[dict get $tile_units C] / [dict get $array_units C]}]
set res_scale [expr {[dict get $tile_units R] / [dict get $array_units R]}]
proc tile_node {node instance} {
  if {[string first : $node] >= 0} {
    return $instance/$node
  }
  return $instance:$node
}

set stitched_file $folder/stitched.spef
set stitched [open $stitched_file w]
puts $stitched [join $array_header \n]
set stitched_count 0
dict for {root members} $chains {
  if {[llength $members] < 2} continue
  set connections {}
  set caps {}
  set resistors {}
  set parts {}
  foreach net $members {
    set body [dict get $array_nets $net]
    lappend connections {*}[dict get $body CONN]
    lappend caps {*}[lmap entry [dict get $body CAP] { lrange [words $entry] 1 end }]
    lappend resistors {*}[lmap entry [dict get $body RES] { lrange [words $entry] 1 end }]
    foreach entry [dict get $body CONN] {
      if {![regexp {^\*I\s+(\S+):(\S+)} $entry -> instance port] || [plain $instance] ni $tiles} continue
      if {[dict exists $port_net [plain $port]]} {
        dict set parts [list $instance [dict get $port_net [plain $port]]] 1
      }
    }
  }
  foreach part [dict keys $parts] {
    lassign $part instance net
    set body [dict get $tile_nets $net]
    foreach entry [dict get $body CONN] {
      if {[regexp {^\*I\s+(\S+)(.*)$} $entry -> pin rest]} {
        lappend connections "*I $instance/$pin$rest"
      }
    }
    foreach entry [dict get $body CAP] {
      set fields [lrange [words $entry] 1 end]
      set nodes [lmap node [lrange $fields 0 end-1] { tile_node $node $instance }]
      lappend caps [concat $nodes [expr {[lindex $fields end] * $cap_scale}]]
    }
    foreach entry [dict get $body RES] {
      lassign [words $entry] id first second value
      lappend resistors [list [tile_node $first $instance] [tile_node $second $instance] [expr {$value * $res_scale}]]
    }
  }
  set total 0.0
  foreach entry $caps {
    set total [expr {$total + [lindex $entry end]}]
  }
  foreach net $members {
    puts $stitched ""
    puts $stitched "*D_NET $net $total"
    puts $stitched "*CONN"
    puts $stitched [join $connections \n]
    puts $stitched "*CAP"
    set id 0
    foreach entry $caps {
      puts $stitched "[incr id] [join $entry]"
    }
    puts $stitched "*RES"
    set id 0
    foreach entry $resistors {
      puts $stitched "[incr id] [join $entry]"
    }
    puts $stitched "*END"
  }
  incr stitched_count
}
close $stitched
puts "flat parasitics: [dict size $tile_nets] tile port nets, [dict size $array_nets] top nets at tile pins, $stitched_count chains stitched"

read_spef $array_copy
foreach tile $tiles {
  read_spef -path $tile $tile_copy
}
# Buffered feedthroughs leave no chain to stitch, and an empty SPEF is no
# SPEF to the reader.
if {$stitched_count > 0} {
  read_spef $stitched_file
}

# annotation
# A driver with no net or no load (a tree's dummy load, an unused input)
# has nothing to annotate.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set section ""
set missing {}
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ unannotated} $line]} {
    set section none
    continue
  }
  if {[regexp {^Found \d+ partially} $line]} {
    set section partial
    continue
  }
  if {![regexp {^ (\S.*)$} $line -> name]} continue
  if {$section eq "partial"} {
    lappend missing $name
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [$pin net]
    if {$net eq "NULL" || [llength [get_pins -quiet -of_objects $net]] < 2} continue
  } else {
    set net [get_nets -quiet $name]
    if {![llength $net] || ![llength [get_pins -quiet -of_objects $net]]} continue
  }
  lappend missing $name
}
puts "flat annotation: [llength $missing] loaded drivers without full parasitics (limit $unannotated_limit)"
if {[llength $missing] > $unannotated_limit} {
  puts "FLAT FAIL: [llength $missing] drivers unannotated or partly annotated, such as [lrange $missing 0 4]"
  exit 1
}

# constraints, mode func
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
source $sdc
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    set_propagated_clock $clock
  }
}

set flat_loaded 1
if {[info exists flat_load_only]} return

# boundary crossings
# Tile to tile means a path that passes from one tile into its neighbour,
# over a feedthrough or straight across the channel.
set top_registers {}
set tile_registers {}
foreach register [all_registers -cells] {
  if {[lindex [split [get_full_name $register] /] 0] in $tiles} {
    lappend tile_registers $register
  } else {
    lappend top_registers $register
  }
}
set tile_outputs [get_pins -of_objects [get_cells $tiles] -filter "direction == output"]
set neighbour_inputs {}
foreach pin [get_pins -of_objects [get_cells $tiles] -filter "direction == input"] {
  set net [$pin net]
  if {$net eq "NULL"} continue
  set tile [lindex [split [get_full_name $pin] /] 0]
  foreach other [get_pins -quiet -of_objects $net] {
    set other_tile [lindex [split [get_full_name $other] /] 0]
    if {[get_property $other direction] eq "output" && $other_tile in $tiles && $other_tile ne $tile} {
      lappend neighbour_inputs $pin
      break
    }
  }
}
set crossings [list \
  "top to tile" [list -from $top_registers -to $tile_registers] \
  "tile to top" [list -through $tile_outputs -to $top_registers] \
  "tile to tile" [list -through $neighbour_inputs]]
foreach {check delay} $checks {
  # all paths
  set worst [worst_slack -$delay]
  set total [total_negative_slack -$delay]
  if {abs($worst) > 1e6} {
    puts "FLAT FAIL: no constrained $check path"
    exit 1
  }
  report_checks -path_delay $delay -group_path_count 20 -sort_by_slack -fields {input_pin slew cap fanout} -digits 1 > $folder/$check.rpt
  if {$check eq "setup"} {
    puts [format "flat setup WNS %.1f TNS %.1f" $worst $total]
  } else {
    puts [format "flat hold WNS %.1f" $worst]
  }
  if {$worst < 0} {
    lappend flat_failures [format "%s WNS %.1f ps" $check $worst]
  }

  # boundary crossings
  set report $folder/crossing_$check.rpt
  file delete $report
  foreach {crossing options} $crossings {
    set ends [find_timing_paths -path_delay $delay {*}$options -group_path_count 5]
    if {![llength $ends]} {
      puts "flat $check $crossing: no paths"
      continue
    }
    set worst_end [lindex $ends 0]
    foreach end $ends {
      if {[get_property $end slack] < [get_property $worst_end slack]} {
        set worst_end $end
      }
    }
    set slack [get_property $worst_end slack]
    puts [format "flat %s %s WNS %.1f: %s to %s" $check $crossing $slack \
      [get_full_name [get_property $worst_end startpoint]] [get_full_name [get_property $worst_end endpoint]]]
    report_checks -path_delay $delay {*}$options -group_path_count 5 -sort_by_slack -fields {input_pin slew cap fanout} -digits 1 >> $report
    if {$slack < 0} {
      lappend flat_failures [format "%s %s WNS %.1f ps" $check $crossing $slack]
    }
  }
}

# verdict
if {[llength $flat_failures]} {
  puts "FLAT FAIL at $corner: [join $flat_failures {, }]"
} else {
  puts "FLAT PASS at $corner"
}
if {![info exists flat_session]} {
  exit [expr {[llength $flat_failures] > 0}]
}
