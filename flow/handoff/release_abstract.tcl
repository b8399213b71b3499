# Release 1.0's abstract and pin order, which the changed top must keep

source $::env(PLATFORM_TCL)
read_db $::env(RESULTS_DIR)/6_final.odb

set reports $::env(HANDOFF_REPORTS)
write_abstract_lef -bloat_occupied_layers $reports/$::env(DESIGN_NAME)_release.lef
source $::env(PROJECT_DIR)/flow/handoff/pin_order.tcl
write_pin_order $reports/$::env(DESIGN_NAME)_release.pins
