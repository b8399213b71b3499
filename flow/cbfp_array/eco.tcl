# cbfp_array ECO on the routed top: a buffer beside each slow stage-R pin

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_cell BUFx4_ASAP7_75t_L

# Slow pins
#
# The broadcast's last nets reach the far tiles' ctl_shift and
# ctl_result_exp with up to 356 ps of slew, which the tile's view times
# kindly and flat timing does not. Each such pin gets its own buffer in the
# channel beside it, so the long wire drives one small input.
set slew_limit 150
set touched {}
set inserted 0
foreach pin [get_pins -hierarchical {*/ctl_shift* */ctl_result_exp*}] {
  if {![get_property [get_cells -of_objects $pin] is_macro]} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $slew_limit} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] - 2 * $dbu) / double($dbu)}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  lappend touched [[$iterm getNet] getName]
  insert_buffer -buffer_cell $buffer_cell -load_pins $pin -location [list $x $y] \
    -buffer_name stage_r_buffer_$inserted -net_name stage_r_net_$inserted
  lappend touched stage_r_net_$inserted
  incr inserted
}
puts "Stage-R pin buffers: $inserted"

# Placement of the new cells alone
remove_fillers
foreach inst [$block getInsts] {
  if {![string match stage_r_buffer_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Routing of the changed nets
global_route -start_incremental
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 3 -fields {slew cap} -digits 1 -corner slow
orfs_write_db $::env(RESULTS_DIR)/6_eco.odb
