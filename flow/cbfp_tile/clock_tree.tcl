# cbfp_tile clock tree: the flow's stage, on the database with the scan chains

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_6_scan.odb 3_place.sdc

# The platform estimates clock wires at 51 ohm/um, which is nearer M2 than the
# M4 to M6 that the tree is routed on. With that estimate the builder balanced
# the gated branches 48 ps apart at the slow corner; with M5's it came to 27.
set_wire_rc -clock -layer M5

source $::env(SCRIPTS_DIR)/cts.tcl
file copy -force $::env(RESULTS_DIR)/4_1_cts.odb $::env(RESULTS_DIR)/4_cts.odb
