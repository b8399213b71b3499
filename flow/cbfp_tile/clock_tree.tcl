# cbfp_tile clock tree: the flow's stage, on the database with the scan chains

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_6_scan.odb 3_place.sdc

source $::env(SCRIPTS_DIR)/cts.tcl
file copy -force $::env(RESULTS_DIR)/4_1_cts.odb $::env(RESULTS_DIR)/4_cts.odb
