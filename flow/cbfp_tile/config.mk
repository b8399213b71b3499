# cbfp_tile on asap7

export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export DESIGN_NAME = cbfp_tile
export PLATFORM = asap7

# libraries
export ASAP7_USE_VT = LVT RVT SLVT
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# synthesis
export DESIGN_JSON ?= designs/cbfp_tile.json
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(shell $(PYTHON_EXE) -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' $(PROJECT_DIR)/$(DESIGN_JSON)))
export SDC_FILE = $(PROJECT_DIR)/constraints/cbfp_tile.sdc
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 1017
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# floorplan
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/cbfp_tile/floorplan.tcl
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/cbfp_tile/pins.tcl
export PIN_ORDER = $(PROJECT_DIR)/pins/cbfp_tile.pins
export PDN_TCL = $(PROJECT_DIR)/flow/cbfp_tile/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement
export PLACE_DENSITY = 0.65
export PRE_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/cbfp_tile/detail_place.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/cbfp_tile/place.tcl

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/cbfp_tile/clock.tcl
export TIMING_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 10

# abstract, with a typical view beside the two corners of the flow
export ABSTRACT_SOURCE = 3_place
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)
