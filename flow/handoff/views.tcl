# Hand-off views of one level at one corner, from its routed database

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

set corner $::env(CORNERS)
set design $::env(DESIGN_NAME)
set views $::env(HANDOFF_DIR)

# parasitics
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $views/${design}_$corner.spef
write_spef $spef

# write_spef leaves the slash unescaped in some flat names that contain one,
# such as nets and gates that repair cloned from hierarchical ones
# (clonenet_1_result/g_column[2].column_clock). OpenSTA then looks for an
# instance clonenet_1_result and drops their parasitics. Every slash in the
# name map that does not follow a module instance is escaped, which the flat
# netlist reads cleanly. This session, on the hierarchical database, still
# drops those names.
set modules {}
foreach module [[ord::get_db_block] getModInsts] {
  dict set modules [string map {\\ ""} [$module getHierarchicalName]] 1
}
set file [open $spef]
set lines [split [read $file] "\n"]
close $file
set in_map 0
set escaped 0
set fixed {}
foreach line $lines {
  if {[string match "\\*NAME_MAP*" $line]} {
    set in_map 1
  } elseif {[string match "\\*PORTS*" $line] || [string match "\\*D_NET*" $line]} {
    set in_map 0
  }
  if {$in_map && [regexp {^(\*\d+ )(.*/.*)$} $line -> index original]} {
    set parts [split [string map {"\\/" "\x01"} $original] /]
    set hierarchy 0
    for {set i 1} {$i < [llength $parts]} {incr i} {
      if {[dict exists $modules [string map {\\ "" "\x01" /} [join [lrange $parts 0 [expr {$i - 1}]] /]]]} {
        set hierarchy $i
      }
    }
    set leaf [join [lrange $parts $hierarchy end] "\\/"]
    set name [join [concat [lrange $parts 0 [expr {$hierarchy - 1}]] [list $leaf]] /]
    set name [string map {"\x01" "\\/"} $name]
    if {$name ne $original} {
      incr escaped
    }
    set line "$index$name"
  }
  lappend fixed $line
}
set file [open $spef w]
puts -nonewline $file [join $fixed "\n"]
close $file
unset lines fixed
puts "SPEF name map: $escaped names escaped"
read_spef $spef

# timing model
#
# The constraints are read with ::timing_view set, which leaves out the
# array's driving cell, since write_timing_model would count it into every
# arc. No SIGNOFF_MODE is set, so scan_en is free and the model holds both
# the functional and the scan arcs.
set ::timing_view 1
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_clock_latency -source 0 [all_clocks]

# write_timing_model adds the driver's table over the load to the arrival
# at each output, so that arrival must be taken without the SDC's 4 fF. The
# parasitics are read again after the loads are cleared, because OpenSTA
# keeps each net's reduced parasitics, loads included, from the first
# timing in read_sdc.
set_load 0 [all_outputs]
read_spef $spef

set liberty $views/${design}_$corner.lib
write_timing_model -scene $corner -library_name ${design}_$corner $liberty

source $::env(PROJECT_DIR)/flow/lib/timing_view.tcl
correct_timing_view $liberty

# feedthrough arcs at both input transitions
#
# write_timing_model tables a combinational arc over the load alone, at the
# budget's input transition, so a feedthrough's early path through the
# tile's SS view came out about 20 ps late (handoff-3). The model is written
# once more at the SDC's sharp transition, and each combinational arc keeps
# both rows, indexed by input transition.
if {[info exists ::input_transition_sharp]} {
  source $::env(PROJECT_DIR)/flow/handoff/slew_tables.tcl
  set_input_transition $::input_transition_sharp [all_inputs -no_clocks]
  set sharp_liberty $views/${design}_${corner}_sharp.lib
  write_timing_model -scene $corner -library_name ${design}_$corner $sharp_liberty
  add_transition_index $liberty $sharp_liberty $::input_transition_sharp $::input_transition_budget
  file delete $sharp_liberty
}

# The abstract, the netlist and the pin order do not depend on the corner.
if {$corner eq "slow"} {
  # Each layer that the level draws on is blocked over the extent of its
  # shapes rather than shape by shape. The tile's M1 to M6 are full, so the
  # gaps would only invite routes that end in DRC trouble, and the layers it
  # leaves empty (M7 and up for the tile, none below M9 for the array) stay
  # free for the next level.
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  write_verilog -remove_cells [find_physical_only_masters] $views/$design.v

  source $::env(PROJECT_DIR)/flow/handoff/pin_order.tcl
  write_pin_order $views/$design.pins
}
