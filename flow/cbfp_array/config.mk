# cbfp_array on asap7, with cbfp_tile as a hardened block

export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export DESIGN_NAME = cbfp_array
export PLATFORM = asap7

# libraries and the tile's views
#
# The tile's Liberty serves timing alone. Synthesis keeps the tile a black box
# of its RTL, whose instances the Liberty cell could not take with parameters.
TILE_RESULTS = $(PROJECT_DIR)/build/cbfp_tile/results/asap7/cbfp_tile/base
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(TILE_RESULTS)/cbfp_tile.lef
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_RESULTS)/cbfp_tile_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_RESULTS)/cbfp_tile_fast.lib

# synthesis
export DESIGN_JSON ?= designs/cbfp_array.json
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(shell $(PYTHON_EXE) -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' $(PROJECT_DIR)/$(DESIGN_JSON)))
export SDC_FILE = $(PROJECT_DIR)/constraints/cbfp_array.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = cbfp_tile
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/cbfp_array/synth.tcl
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 1017
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# floorplan
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/cbfp_array/floorplan.tcl
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/cbfp_array/tiles.tcl
export PIN_ORDER = $(PROJECT_DIR)/pins/cbfp_array.pins
export PDN_TCL = $(PROJECT_DIR)/flow/cbfp_array/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# Rows stop 1.35 um above and below the tiles, while the grid's straps stop
# at 1 um: with both at 1 um the outermost rail of each channel had no via
# to the M5 straps, which gave 2.83% of VSS drop in array-route-2.
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1.35

# placement
#
# Routability-driven placement judges congestion over the tiles, whose views
# block M1 to M6, and never met its target there while it took most of the
# placement's time, so it is off at this level.
export PLACE_DENSITY = 0.6
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/cbfp_array/global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/cbfp_array/detail_place.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/cbfp_array/place.tcl

# Repair of slew and capacitance aims 20% under each limit. In array-route-4
# repair at global route left 21 pins over on its estimate, and extraction
# put 35 over at SS, some 30 of them tile inputs at up to 167.5 ps against
# the tiles' 120 ps.
export SLEW_MARGIN = 20

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/cbfp_array/clock.tcl
export TIMING_SDC = $(SDC_FILE)
# Hold is repaired at both corners to 15 ps, as in the tile. Repaired to
# 10 ps, array-route-3 read -0.2 ps at FF once extracted.
export HOLD_SLACK_MARGIN = 15

# final report
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/cbfp_array/final.tcl
