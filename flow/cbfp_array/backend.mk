# cbfp_array from scan stitching to the hand-off views

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# tile views
export TILE_VIEWS ?= $(TILE_RESULTS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_VIEWS)/cbfp_tile_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_VIEWS)/cbfp_tile_fast.lib
export ADDITIONAL_GDS = $(TILE_RESULTS)/6_final.gds

# scan
export SCAN_CHAINS = $(RESULTS_DIR)/cbfp_array_own_chains.txt

# clock tree
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L

# timing repair
#
# Buffer removal in repair_timing undid repair_design's buffering at global
# route and merged branches such as scan_en's (31 loads became 106), which
# left 33 pins over the slew limit in array-route-3.
export SKIP_BUFFER_REMOVAL = 1

# Repair after the tree and at global route aims 20 ps over every setup
# check. In array-route-4 the flow's last report read -111 ps where
# sign-off read -106.2 ps at stage R on another path, and a trial with the
# column copies ended global route at +0.2 ps on ctl_valid into tile
# (3, 3), with no room for extraction.
export SETUP_SLACK_MARGIN = 20
