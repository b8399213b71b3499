# cbfp_array after the clock tree: port budgets against the built tree, then repair

set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
estimate_parasitics -placement

# The platform bars the delay cells with every *xp* cell; hold repair needs
# them, or it spends several buffers on each input of the port register.
unset_dont_use [get_lib_cells HB*]

repair_timing_helper
detailed_placement
check_placement -verbose
