# cbfp_tile after the clock tree: port budgets against the built tree, then repair

set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
estimate_parasitics -placement

repair_timing_helper

# Power recovery
#
# Cells with slack to spare are downsized or moved to RVT. The recovery
# ignores any setup margin, so paths that it takes below the floor are then
# repaired back to it. The floor leaves 25 ps over the +5 ps goal for
# routing, and release 1.1's tile read +13.7 ps here and +18.7 ps at sign-off.
set setup_floor 30
repair_timing -recover_power 100
repair_timing -setup -setup_margin $setup_floor -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
