# cbfp_tile from scan stitching to the hand-off views

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# scan
export SCAN_CHAINS = $(RESULTS_DIR)/cbfp_tile_scan_chains.txt

# clock tree
#
# BUFx4 and BUFx6f branches under a BUFx10 root on each net, and no dummy
# loads. The BUFx16f tree of release 1.1 drew 1.36 of the tile's 6.15 mW on
# the workload, and this one draws 0.88, with the flops spread over 38.7 ps
# at the slow corner against 24.7. With BUFx6f roots the branch inputs
# reached 78 ps of slew, and BUFx16f roots left 50 ps behind the ICGx1 gates.
# CTS_ARGS replaces the flow's own flags, so those are repeated here.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L} -root_buf BUFx10_ASAP7_75t_L

# Hold repair after the tree and at global routing works on estimated
# parasitics, and the extracted layout read up to 4.3 ps less slack at the
# fast corner than the 10 ps it was repaired to. 15 ps keeps the 4 to 6 ps
# that flat timing at the top loses inside a block.
export HOLD_SLACK_MARGIN = 15
