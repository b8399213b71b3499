# Orpine-CBFP implementation

FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= /opt/eda/bin/python3

# Every flow run takes four threads, whatever the machine has: a run repeats
# exactly only at a fixed thread count, and two runs fit side by side.
NUM_CORES = 4

# The platform's own list bars SDF*, which the scan flops need for sizing, and
# leaves DFFHQx4, which has no scan twin. It overrides a design's setting, so
# only make's command line can replace it.
dont_use = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7* DFFLQ* DFFASRHQN*

# Synthesis maps to LVT and RVT alone. Left free, ABC takes the fastest cell
# everywhere, which gave the tile 58% SLVT against a cap of 28%; the repair
# steps may still use SLVT where a path needs it.
synth_dont_use = $(dont_use) *_ASAP7_75t_SL

tile_json = designs/cbfp_tile.json
array_json = designs/cbfp_array.json

design_files = $(shell $(PYTHON_EXE) -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' $(1))
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/$(1)/config.mk \
  WORK_HOME=build/$(1) NUM_CORES=$(NUM_CORES) DESIGN_JSON=$(2) DONT_USE_CELLS='$(if $(3),$(3),$(dont_use))'

stage = flow/run_stage.sh

tile = $(call orfs,cbfp_tile,$(tile_json))
tile_synth = $(call orfs,cbfp_tile,$(tile_json),$(synth_dont_use))
tile_results = build/cbfp_tile/results/asap7/cbfp_tile/base
tile_settings = flow/cbfp_tile/config.mk constraints/cbfp_tile.sdc

array = $(call orfs,cbfp_array,$(array_json))
array_synth = $(call orfs,cbfp_array,$(array_json),$(synth_dont_use))
array_results = build/cbfp_array/results/asap7/cbfp_array/base
array_settings = flow/cbfp_array/config.mk constraints/cbfp_array.sdc
tile_views = $(tile_results)/cbfp_tile.lef $(tile_results)/cbfp_tile_slow.lib $(tile_results)/cbfp_tile_fast.lib \
  $(tile_results)/cbfp_tile_typical.lib

.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-abstract tile-report tile-picture
.PHONY: array-synth array-floorplan array-place array-cts array-report array-picture ci-flow early pins

# cbfp_tile

tile-synth:
	$(stage) $(tile_results)/1_synth.odb $(tile_json) $(call design_files,$(tile_json)) $(tile_settings) -- \
	  $(tile_synth) clean_synth $(tile_results)/clock_period.txt do-yosys-canonicalize do-yosys do-1_synth

tile-floorplan: tile-synth pins
	$(stage) $(tile_results)/2_floorplan.odb $(tile_results)/1_synth.odb $(tile_settings) \
	  flow/cbfp_tile/floorplan.tcl flow/cbfp_tile/pins.tcl flow/cbfp_tile/pdn.tcl pins/cbfp_tile.pins flow/lib/*.tcl -- \
	  $(tile) do-floorplan

tile-place: tile-floorplan
	$(stage) $(tile_results)/3_place.odb $(tile_results)/2_floorplan.odb $(tile_settings) flow/cbfp_tile/place.tcl -- \
	  $(tile) do-place

tile-cts: tile-place
	$(stage) $(tile_results)/4_cts.odb $(tile_results)/3_place.odb $(tile_settings) flow/cbfp_tile/clock.tcl -- \
	  $(tile) do-cts

# Each timing view is written in a session of its own, since with both
# corners loaded the fast view takes the slow clock-to-output.
tile-abstract: tile-place
	$(stage) $(tile_results)/cbfp_tile_slow.lib $(tile_results)/3_place.odb $(tile_settings) flow/cbfp_tile/abstract.tcl -- \
	  $(tile) run CORNERS=slow RUN_SCRIPT=flow/cbfp_tile/abstract.tcl RUN_LOG_NAME_STEM=abstract_slow
	$(stage) $(tile_results)/cbfp_tile_fast.lib $(tile_results)/3_place.odb $(tile_settings) flow/cbfp_tile/abstract.tcl -- \
	  $(tile) run CORNERS=fast RUN_SCRIPT=flow/cbfp_tile/abstract.tcl RUN_LOG_NAME_STEM=abstract_fast
	$(stage) $(tile_results)/cbfp_tile_typical.lib $(tile_results)/3_place.odb $(tile_settings) flow/cbfp_tile/abstract.tcl -- \
	  $(tile) run CORNERS=typical RUN_SCRIPT=flow/cbfp_tile/abstract.tcl RUN_LOG_NAME_STEM=abstract_typical

tile-report: tile-place
	$(tile) run RUN_SCRIPT=scripts/cell_report.tcl RUN_LOG_NAME_STEM=cell_report

tile-picture: tile-place
	ODB_FILE=$(tile_results)/3_place.odb BOXES_FILE=build/cbfp_tile/placed_boxes.txt openroad -no_init -exit scripts/layout_boxes.tcl
	$(PYTHON_EXE) scripts/layout_image.py build/cbfp_tile/placed_boxes.txt build/cbfp_tile/cbfp_tile_placed.png

# cbfp_array

array-synth: tile-abstract
	$(stage) $(array_results)/1_synth.odb $(array_json) $(call design_files,$(array_json)) $(array_settings) \
	  flow/cbfp_array/synth.tcl $(tile_views) -- \
	  $(array_synth) clean_synth $(array_results)/clock_period.txt do-yosys-canonicalize do-yosys do-1_synth

array-floorplan: array-synth pins
	$(stage) $(array_results)/2_floorplan.odb $(array_results)/1_synth.odb $(array_settings) $(tile_views) \
	  flow/cbfp_array/floorplan.tcl flow/cbfp_array/pins.tcl flow/cbfp_array/tiles.tcl flow/cbfp_array/pdn.tcl \
	  pins/cbfp_array.pins flow/lib/*.tcl -- \
	  $(array) do-floorplan

array-place: array-floorplan
	$(stage) $(array_results)/3_place.odb $(array_results)/2_floorplan.odb $(array_settings) flow/cbfp_array/place.tcl \
	  $(tile_views) -- \
	  $(array) do-place

array-cts: array-place
	$(stage) $(array_results)/4_cts.odb $(array_results)/3_place.odb $(array_settings) flow/cbfp_array/clock.tcl $(tile_views) -- \
	  $(array) do-cts

array-report: array-place
	$(array) run RUN_SCRIPT=scripts/cell_report.tcl RUN_LOG_NAME_STEM=cell_report

array-picture: array-place
	ODB_FILE=$(array_results)/3_place.odb BOXES_FILE=build/cbfp_array/placed_boxes.txt openroad -no_init -exit scripts/layout_boxes.tcl
	$(PYTHON_EXE) scripts/layout_image.py build/cbfp_array/placed_boxes.txt build/cbfp_array/cbfp_array_placed.png

# checks

pins:
	$(PYTHON_EXE) pins/make_pins.py cbfp_tile > pins/cbfp_tile.pins
	$(PYTHON_EXE) pins/make_pins.py cbfp_array > pins/cbfp_array.pins

ci-flow: tile-place
	$(tile) run RUN_SCRIPT=scripts/check_flow.tcl RUN_LOG_NAME_STEM=check_flow
	$(tile) run RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

early: tile-place array-synth
	signoff run signoff/cbfp_tile.toml --early $(tile_results)/3_place.odb
	signoff run signoff/cbfp_array.toml --early $(array_results)/1_2_yosys.v

# cbfp_tile from the placed database to the hand-off views

tile_backend = $(tile) DESIGN_CONFIG=flow/cbfp_tile/backend.mk
tile_logs = build/cbfp_tile/logs/asap7/cbfp_tile/base
tile_step = $(tile_backend) run RUN_SCRIPT=flow/cbfp_tile/$(1).tcl RUN_LOG_NAME_STEM=$(2) OR_ARGS='-metrics $(tile_logs)/$(2).json'
tile_backend_settings = $(tile_settings) flow/cbfp_tile/backend.mk

.PHONY: tile-scan

tile-scan: tile-place
	$(stage) $(tile_results)/3_6_scan.odb $(tile_results)/3_place.odb $(tile_backend_settings) flow/cbfp_tile/scan.tcl -- \
	  $(call tile_step,scan,3_6_scan)
