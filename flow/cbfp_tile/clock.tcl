# cbfp_tile after the clock tree: port budgets against the built tree, then repair

set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
