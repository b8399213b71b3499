# cbfp_tile timing view at one corner, and the LEF abstract, from the placed database

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).odb

# write_timing_model folds a port's driving cell into every arc, so the SDC
# leaves the drivers out for a timing view.
set ::timing_view 1
read_sdc $::env(TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner \
  $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
