# cbfp_tile from scan stitching to the hand-off views

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# scan
export SCAN_CHAINS = $(RESULTS_DIR)/cbfp_tile_scan_chains.txt

# clock tree
#
# BUFx12 and BUFx16f in place of the builder's BUFx24 leaves: the branches
# then spread 24 ps at the slow corner, against 27, with 10 ps less latency.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L

# Hold repair after the tree and at global routing works on estimated
# parasitics, and the extracted layout read up to 4.3 ps less slack at the
# fast corner than the 10 ps it was repaired to. 15 ps keeps the 4 to 6 ps
# that flat timing at the top loses inside a block.
export HOLD_SLACK_MARGIN = 15
