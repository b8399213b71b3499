# Placed timing of the block-exponent loop and the port paths, stage by stage

source $::env(SCRIPTS_DIR)/load.tcl
if {[info exists ::env(LOOP_STAGE)] && $::env(LOOP_STAGE) eq "6_final"} {
  load_design 6_final.odb 6_final.sdc
  set ::clock_tree_built 1
  read_sdc $::env(TIMING_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  load_design 3_place.odb 3_place.sdc
  estimate_parasitics -placement
}

proc stage_report {name args} {
  puts "== $name"
  report_checks -path_delay max -format end -group_path_count 1 {*}$args
  report_checks -path_delay max -fields {fanout} -digits 1 {*}$args
}

set far_tile g_column_3_.g_row_3_.tile
foreach inst [get_cells -hierarchical *tile] {
  if {[string match "*g_column*3*g_row*3*" [get_full_name $inst]]} {
    set far_tile [get_full_name $inst]
  }
}

# X1: lane counts into the row minima
stage_report X1 -through [get_pins -hierarchical */lane_count*] -to [get_cells -hierarchical *x1_row*]

# X2: row minima into the file and the R entry
stage_report X2 -from [get_cells -hierarchical *x1_row*]

# R: entry register to the farthest tile's ctl pins
stage_report R -from [get_cells -hierarchical *entry_*] -through [get_pins $far_tile/ctl_*]

# operand: P register into the tiles
stage_report operand -through [get_pins -hierarchical */south_a*]

# drain: tile results into Q
stage_report drain -through [get_pins -hierarchical */south_res*]

# issue ports
stage_report op_valid -from [get_ports op_valid]
stage_report op_ready -to [get_ports op_ready]
stage_report core_stall -from [get_ports core_stall]
