# cbfp_tile from scan stitching to the hand-off views

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# scan
export SCAN_CHAINS = $(RESULTS_DIR)/cbfp_tile_scan_chains.txt
