# Orpine-CBFP implementation

FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= /opt/eda/bin/python3

# Every flow run takes eight threads, whatever the machine has, because a run
# repeats exactly only at a fixed thread count. At four, make signoff took
# about four hours and the top's detailed route alone 95 minutes.
NUM_CORES = 8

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
.PHONY: array-synth array-floorplan array-place array-report array-picture power-sources ci-flow early pins

# cbfp_tile

tile-synth:
	$(stage) $(tile_results)/1_synth.odb $(tile_json) $(call design_files,$(tile_json)) $(tile_settings) -- \
	  $(tile_synth) clean_synth $(tile_results)/clock_period.txt do-yosys-canonicalize do-yosys do-1_synth

tile-floorplan: tile-synth pins
	$(stage) $(tile_results)/2_floorplan.odb $(tile_results)/1_synth.odb $(tile_settings) \
	  flow/cbfp_tile/floorplan.tcl flow/cbfp_tile/pins.tcl flow/cbfp_tile/pdn.tcl pins/cbfp_tile.pins flow/lib/*.tcl -- \
	  $(tile) do-floorplan

tile-place: tile-floorplan
	$(stage) $(tile_results)/3_place.odb $(tile_results)/2_floorplan.odb $(tile_settings) flow/cbfp_tile/detail_place.tcl \
	  flow/cbfp_tile/place.tcl flow/lib/spares.tcl -- \
	  $(tile) do-place

# Each view is written in a session of its own corner, since with both
# corners loaded the fast view takes the slow clock-to-output. The views
# come from the routed tile. The early checks need only the tile's ports,
# so they take TILE_VIEW_SOURCE=3_place and skip the tile's route.
TILE_VIEW_SOURCE ?= 6_final
tile_view_stage = $(if $(filter 3_place,$(TILE_VIEW_SOURCE)),tile-place,tile-final)

tile-abstract: $(tile_view_stage)
	for corner in slow fast typical; do \
	  $(stage) $(tile_results)/cbfp_tile_$$corner.lib $(tile_results)/$(TILE_VIEW_SOURCE).odb $(tile_backend_settings) \
	    flow/cbfp_tile/abstract.tcl flow/lib/timing_view.tcl -- \
	    $(tile_backend) run CORNERS=$$corner ABSTRACT_SOURCE=$(TILE_VIEW_SOURCE) RUN_SCRIPT=flow/cbfp_tile/abstract.tcl \
	    RUN_LOG_NAME_STEM=abstract_$$corner || exit 1; \
	done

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
	  flow/cbfp_array/global_place.tcl flow/cbfp_array/detail_place.tcl flow/lib/spares.tcl $(tile_views) -- \
	  $(array) do-place

array-report: array-place
	$(array) run RUN_SCRIPT=scripts/cell_report.tcl RUN_LOG_NAME_STEM=cell_report

array-picture: array-place
	ODB_FILE=$(array_results)/3_place.odb BOXES_FILE=build/cbfp_array/placed_boxes.txt openroad -no_init -exit scripts/layout_boxes.tcl
	$(PYTHON_EXE) scripts/layout_image.py build/cbfp_array/placed_boxes.txt build/cbfp_array/cbfp_array_placed.png

# The bump sources in the top's sign-off file follow its grid. Run this after
# a change to flow/cbfp_array/pdn.tcl, and commit the file.
power-sources: array-floorplan
	DATABASE=$(array_results)/2_floorplan.odb CONFIGURATION=signoff/cbfp_array.toml \
	  openroad -no_init -no_splash -exit scripts/bump_sources.tcl

# checks

# Written through a temporary file of this process's own, since builds
# side by side write and read them.
pins:
	for level in cbfp_tile cbfp_array; do \
	  $(PYTHON_EXE) pins/make_pins.py $$level > pins/$$level.pins.$$$$ || exit 1; \
	  mv pins/$$level.pins.$$$$ pins/$$level.pins; \
	done

ci-flow: tile-place
	$(tile) run RUN_SCRIPT=scripts/check_flow.tcl RUN_LOG_NAME_STEM=check_flow
	$(tile) run RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

early: tile-place
	$(MAKE) --no-print-directory array-synth TILE_VIEW_SOURCE=3_place
	signoff run signoff/cbfp_tile.toml --early $(tile_results)/3_place.odb
	signoff run signoff/cbfp_array.toml --early $(array_results)/1_2_yosys.v

.PHONY: model model-check function four-state ci

model:
	python3 model/make_cases.py --accumulators 16

model-check:
	python3 model/test_model.py
	python3 model/make_cases.py --accumulators 16 --check

function:
	signoff run signoff/cbfp_array.toml --only lock,design,bench,coverage,mutants --out build/signoff/function \
	  -j $(SIGNOFF_JOBS)

four-state:
	bash scripts/four_state.sh

# The test command: every step runs, and the last line counts them. The
# tile's placement for the flow checks runs beside the function checks.
ci_phases = "model-check four-state function SIGNOFF_JOBS=7 | tile-place" \
  "ci-flow | early"

ci:
	@scripts/run_phases.sh build/ci_steps $(ci_phases)

# cbfp_tile from the placed database to the hand-off views

tile_backend = $(tile) DESIGN_CONFIG=flow/cbfp_tile/backend.mk
tile_logs = build/cbfp_tile/logs/asap7/cbfp_tile/base
tile_step = $(tile_backend) run RUN_SCRIPT=flow/cbfp_tile/$(1).tcl RUN_LOG_NAME_STEM=$(2) OR_ARGS='-metrics $(tile_logs)/$(2).json'
tile_backend_settings = $(tile_settings) flow/cbfp_tile/backend.mk

.PHONY: tile-scan tile-power tile-grt tile-route tile-final tile-scan-check tile-routed-picture tile-spares-picture tile-signoff

tile-scan: tile-place
	$(stage) $(tile_results)/3_6_scan.odb $(tile_results)/3_place.odb $(tile_backend_settings) flow/cbfp_tile/scan.tcl \
	  flow/lib/scan.tcl flow/lib/spares.tcl -- \
	  $(call tile_step,scan,3_6_scan)

tile-cts: tile-scan
	$(stage) $(tile_results)/4_cts.odb $(tile_results)/3_6_scan.odb $(tile_backend_settings) flow/cbfp_tile/clock_tree.tcl \
	  flow/cbfp_tile/clock.tcl -- \
	  $(call tile_step,clock_tree,4_1_cts)

# Workload power of the clock-tree database at sign-off's corner, to judge a
# change before routing. The activity is sign-off's gate-level run of the
# workload, which fits only a database of the netlist that it simulated.
POWER_ACTIVITY ?= build/signoff/cbfp_tile/activity/activity.tcl

tile-power: tile-cts
	$(tile_backend) run RUN_SCRIPT=scripts/estimate_power.tcl RUN_LOG_NAME_STEM=power_4_cts POWER_STAGE=4_cts \
	  POWER_ACTIVITY=$(abspath $(POWER_ACTIVITY))

tile-grt: tile-cts
	$(stage) $(tile_results)/5_1_grt.odb $(tile_results)/4_cts.odb $(tile_backend_settings) -- \
	  $(tile_backend) do-5_1_grt

tile-route: tile-grt
	$(stage) $(tile_results)/5_route.odb $(tile_results)/5_1_grt.odb $(tile_backend_settings) -- \
	  $(tile_backend) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The final report's extraction decides the slew ECO (flow/cbfp_tile/slew_eco.tcl),
# whose database the final report and the GDS are then made from.
tile-final: tile-route
	$(stage) $(tile_results)/6_final.odb $(tile_results)/5_route.odb $(tile_backend_settings) flow/cbfp_tile/slew_eco.tcl -- \
	  sh -c "$(tile_backend) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report \
	    && $(call tile_step,slew_eco,6_eco) \
	    && $(tile_backend) do-6_report do-gds"

tile-scan-check: tile-final
	scripts/scan_shift.sh $(tile_results)/6_final.v $(tile_results)/cbfp_tile_scan_chains.txt build/cbfp_tile/scan_shift

tile-routed-picture: tile-final
	$(PYTHON_EXE) scripts/gds_image.py $(tile_results)/6_final.gds build/cbfp_tile/tile_routed.png

# The spare groups among the routed tile's cells
tile-spares-picture: tile-final
	ODB_FILE=$(tile_results)/6_final.odb BOXES_FILE=build/cbfp_tile/spare_boxes.txt HIGHLIGHT='spare_*' \
	  openroad -no_init -exit scripts/layout_boxes.tcl
	$(PYTHON_EXE) scripts/layout_image.py build/cbfp_tile/spare_boxes.txt build/cbfp_tile/cbfp_tile_spares.png

tile-signoff: tile-final
	signoff run signoff/cbfp_tile.toml --out build/signoff/cbfp_tile -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# cbfp_array from the placed database to the hand-off views

array_backend = $(array) DESIGN_CONFIG=flow/cbfp_array/backend.mk TILE_VIEWS=$(abspath $(array_tile_views))
array_logs = build/cbfp_array/logs/asap7/cbfp_array/base
array_step = $(array_backend) run RUN_SCRIPT=flow/cbfp_array/$(1).tcl RUN_LOG_NAME_STEM=$(2) OR_ARGS='-metrics $(array_logs)/$(2).json'
array_backend_settings = $(array_settings) flow/cbfp_array/backend.mk

# The top's tree is balanced to the tile's insertion delay, which only a view
# from a tile with its tree carries. Until the tile is routed, its views are
# made here from its clock-tree database.
tile_tree_views = build/cbfp_array/tile_views
array_tile_views = $(if $(wildcard $(tile_results)/6_final.gds),$(tile_results),$(tile_tree_views))
array_views = $(addprefix $(array_tile_views)/,cbfp_tile_slow.lib cbfp_tile_fast.lib cbfp_tile_typical.lib) \
  $(tile_results)/cbfp_tile.lef

.PHONY: array-tile-views array-scan array-clock array-grt array-route array-final array-eco array-gds

array-tile-views:
	mkdir -p $(tile_tree_views)
	for corner in slow fast typical; do \
	  $(stage) $(tile_tree_views)/cbfp_tile_$$corner.lib $(tile_results)/4_cts.odb constraints/cbfp_tile.sdc \
	    flow/cbfp_array/tile_view.tcl -- \
	    $(array) run RUN_SCRIPT=flow/cbfp_array/tile_view.tcl RUN_LOG_NAME_STEM=tile_view_$$corner VIEW_CORNER=$$corner \
	    TILE_DATABASE=$(abspath $(tile_results)/4_cts.odb) TILE_VIEWS=$(abspath $(tile_tree_views)) || exit 1; \
	done

array-scan: array-place array-tile-views
	$(stage) $(array_results)/3_6_scan.odb $(array_results)/3_place.odb $(array_backend_settings) flow/cbfp_array/scan.tcl \
	  flow/lib/scan.tcl flow/lib/spares.tcl $(array_views) -- \
	  $(call array_step,scan,3_6_scan)

array-clock: array-scan
	$(stage) $(array_results)/4_cts.odb $(array_results)/3_6_scan.odb $(array_backend_settings) flow/cbfp_array/clock_tree.tcl \
	  flow/cbfp_array/clock.tcl $(array_views) -- \
	  $(call array_step,clock_tree,4_1_cts)

array-grt: array-clock
	$(stage) $(array_results)/5_1_grt.odb $(array_results)/4_cts.odb $(array_backend_settings) flow/cbfp_array/route.tcl \
	  $(array_views) -- \
	  $(array_backend) PRE_GLOBAL_ROUTE_TCL=$(abspath flow/cbfp_array/route.tcl) do-5_1_grt

array-route: array-grt
	$(stage) $(array_results)/5_route.odb $(array_results)/5_1_grt.odb $(array_backend_settings) -- \
	  $(array_backend) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

array-final: array-route
	$(stage) $(array_results)/6_final.odb $(array_results)/5_route.odb $(array_backend_settings) flow/cbfp_array/final.tcl \
	  $(array_views) -- \
	  $(array_backend) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

# ECO on the routed top
#
# flow/cbfp_array/eco.tcl repairs slew, setup and hold on the routed
# database and routes again only the nets that it changed. It writes
# 6_1_fill.odb to a flow variant of its own, eco, whose final report and GDS
# the flow then makes; GDS, sign-off, checks and views take the top from
# there. With nothing to repair, the database goes on as it was.
array_eco = $(array_backend) FLOW_VARIANT=eco
array_final = build/cbfp_array/results/asap7/cbfp_array/eco

array-eco: array-final
	$(stage) $(array_final)/6_1_fill.odb $(array_results)/6_final.odb $(array_results)/6_final.sdc \
	  $(array_results)/6_final.spef $(array_backend_settings) flow/cbfp_array/eco.tcl flow/cbfp_array/eco_route.tcl flow/cbfp_array/eco_corners.tcl $(array_views) -- \
	  $(call array_step,eco,6_eco) ECO_RESULTS=$(abspath $(array_final))

array-gds: array-eco
	$(stage) $(array_final)/6_final.gds $(array_final)/6_1_fill.odb $(array_final)/6_1_fill.sdc \
	  $(array_backend_settings) flow/cbfp_array/final.tcl $(array_views) $(tile_results)/6_final.gds -- \
	  $(array_eco) do-6_report do-gds

# routed timing of the loop stages (review findings R8 to R10)
array-loop-report: array-gds
	$(array_eco) run RUN_SCRIPT=flow/cbfp_array/loop_report.tcl RUN_LOG_NAME_STEM=loop_report_routed LOOP_STAGE=6_final

array-routed-picture: array-gds
	$(PYTHON_EXE) scripts/gds_image.py $(array_final)/6_final.gds build/cbfp_array/array_routed.png

# The spare groups in the control column and the south strip
array-spares-picture: array-gds
	ODB_FILE=$(array_final)/6_final.odb BOXES_FILE=build/cbfp_array/spare_boxes.txt HIGHLIGHT='spare_*' \
	  openroad -no_init -exit scripts/layout_boxes.tcl
	$(PYTHON_EXE) scripts/layout_image.py build/cbfp_array/spare_boxes.txt build/cbfp_array/cbfp_array_spares.png

# cbfp_array checks: the scan chain description, a shift through every chain and the skew over both levels

.PHONY: array-scan-chains array-scan-shift array-skew array-loop-report array-routed-picture array-spares-picture

array-scan-chains: array-scan
	$(PYTHON_EXE) scripts/scan_chains_array.py $(tile_results)/cbfp_tile_scan_chains.txt \
	  $(array_results)/cbfp_array_own_chains.txt > $(array_results)/cbfp_array_scan_chains.txt.$$$$ \
	  && mv $(array_results)/cbfp_array_scan_chains.txt.$$$$ $(array_results)/cbfp_array_scan_chains.txt

array-scan-shift: array-gds array-scan-chains
	scripts/scan_shift.sh $(array_final)/6_final.v $(array_results)/cbfp_array_scan_chains.txt \
	  build/cbfp_array/scan_shift $(tile_results)/6_final.v

# Skew over the flops of both levels, on sign-off's extraction of the routed top
signoff_parasitics = build/signoff/cbfp_array/parasitics

array-skew:
	@for corner in SS FF; do \
	  test -f $(signoff_parasitics)/$$corner.spef || { echo "ARRAY SKEW FAIL: no $(signoff_parasitics)/$$corner.spef"; exit 1; }; \
	done
	$(array_backend) run RUN_SCRIPT=scripts/array_skew.tcl RUN_LOG_NAME_STEM=array_skew SKEW_LIMIT=100 \
	  DATABASE=$(abspath $(array_final)/6_final.odb) \
	  SPEF_FILES="slow $(abspath $(signoff_parasitics)/SS.spef) fast $(abspath $(signoff_parasitics)/FF.spef)"

# Sign-off of both levels from a clean checkout, then the project's own
# checks. Every step runs, and the last line counts them.

.PHONY: array-signoff flat-timing ir-total final-targets signoff handoff

# The top's levels check reads the tile's report, so tile-signoff runs first.
array-signoff: array-gds
	signoff run signoff/cbfp_array.toml --out build/signoff/cbfp_array -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

flat_inputs = build/signoff/cbfp_tile/layout/final.v build/signoff/cbfp_tile/parasitics/$(1).spef \
  build/signoff/cbfp_array/layout/final.v build/signoff/cbfp_array/parasitics/$(1).spef

# Setup and hold at SS and hold at FF; both corners run, and a miss at
# either fails.
flat-timing:
	status=0; \
	scripts/flat_timing.sh SS $(call flat_inputs,SS) || status=1; \
	scripts/flat_timing.sh FF $(call flat_inputs,FF) || status=1; \
	exit $$status

# Floorplan, utilization, SLVT share, outline, channel and scan targets of
# both finished levels; both levels run, and a miss at either fails.
final-targets:
	status=0; \
	$(tile_backend) run RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_final CHECK_STAGE=6_final || status=1; \
	$(array_eco) run RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_final CHECK_STAGE=6_final || status=1; \
	exit $$status

# The tiles' own drop comes on top of the top's, against 2% a rail.
ir-total:
	$(PYTHON_EXE) scripts/ir_total.py build/signoff/cbfp_array/report.json build/signoff/cbfp_tile/report.json

# Sign-offs and checks that do not depend on each other run side by side,
# each at a pinned thread count: in a phase, groups split by | run at once,
# and the steps of a group in turn. The top's levels check reads the tile's
# report, so the tile signs off in the phase before the top. The top's scan
# shift is the longest check, and runs beside the others.
# SIGNOFF_FLAGS=--release makes both sign-offs the release runs. A release
# run compares its figures with runs/signoff.csv, so the record is renewed
# before it, in a run of its own with --record (signoff refuses both flags
# in one run).
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=
release_checks = array-scan-shift | tile-scan-check four-state flat-timing ir-total array-skew final-targets ci-flow
signoff_phases = "tile-final" \
  "tile-signoff SIGNOFF_JOBS=6 | array-gds" \
  "array-signoff" \
  "$(release_checks)"

signoff:
	@scripts/run_phases.sh build/steps $(signoff_phases)

# Hand-off views of both levels
#
# Every view comes from its level's routed database. The tile's views are
# written first, since the array's sessions time the tiles by them. With
# HANDOFF_BUILD empty, the databases already in build/ are taken as they are.
# Both levels must keep release 1.1's outlines, pins and pin order, kept in
# flow/handoff/release-1.1.

HANDOFF_VARIANT ?= eco
HANDOFF_BUILD ?= tile-final array-gds
handoff_results = build/cbfp_array/results/asap7/cbfp_array/$(HANDOFF_VARIANT)
handoff_folder = build/handoff
handoff_reports = $(handoff_folder)/reports
handoff_run = run HANDOFF_DIR=$(abspath $(handoff_folder)) RUN_SCRIPT=flow/handoff/$(1).tcl RUN_LOG_NAME_STEM=handoff_$(2)
tile_handoff = $(tile_backend) $(call handoff_run,$(1),$(2))
array_handoff = $(array) DESIGN_CONFIG=flow/cbfp_array/backend.mk FLOW_VARIANT=$(HANDOFF_VARIANT) TILE_VIEWS=$(abspath $(handoff_folder)) \
  $(call handoff_run,$(1),$(2))
handoff_libraries = $(wordlist 2,1000,$(shell $(tile) print-$(1)_NLDM_LIB_FILES))

.PHONY: handoff handoff-check

handoff: $(HANDOFF_BUILD)
	rm -rf $(handoff_folder)
	mkdir -p $(handoff_reports)
	for corner in slow fast; do \
	  $(call tile_handoff,views,$$corner) CORNERS=$$corner || exit 1; \
	done
	for mode in func shift; do \
	  $(call tile_handoff,constraints,$$mode) CORNERS="slow fast" SIGNOFF_MODE=$$mode \
	    HANDOFF_REPORT=$(abspath $(handoff_reports))/cbfp_tile_$$mode.txt || exit 1; \
	done
	cp $(tile_results)/6_final.gds $(handoff_folder)/cbfp_tile.gds
	$(PYTHON_EXE) flow/handoff/scan_chains.py cbfp_tile $(tile_results)/cbfp_tile_scan_chains.txt \
	  $(handoff_folder)/cbfp_tile_shift.sdc > $(handoff_folder)/cbfp_tile_scan_chains.txt
	for corner in slow fast; do \
	  $(call array_handoff,views,$$corner) CORNERS=$$corner || exit 1; \
	done
	for mode in func shift; do \
	  $(call array_handoff,constraints,$$mode) CORNERS="slow fast" SIGNOFF_MODE=$$mode \
	    HANDOFF_REPORT=$(abspath $(handoff_reports))/cbfp_array_$$mode.txt || exit 1; \
	done
	cp $(handoff_results)/6_final.gds $(handoff_folder)/cbfp_array.gds
	for level in cbfp_tile cbfp_array; do \
	  $(PYTHON_EXE) flow/handoff/lef_ports.py $(handoff_folder)/$$level.lef > $(handoff_reports)/$$level.ports || exit 1; \
	  diff flow/handoff/release-1.1/$$level.ports $(handoff_reports)/$$level.ports > $(handoff_reports)/$$level.ports.diff \
	    && echo "$$level outline and pins equal release 1.1's" || { echo "$$level outline or pins differ"; exit 1; }; \
	  cmp flow/handoff/release-1.1/$$level.pins $(handoff_folder)/$$level.pins \
	    && echo "$$level pin order equals release 1.1's" || exit 1; \
	done
	$(PYTHON_EXE) scripts/scan_chains_array.py $(tile_results)/cbfp_tile_scan_chains.txt \
	  $(array_results)/cbfp_array_own_chains.txt > $(handoff_reports)/cbfp_array_chains.txt
	$(PYTHON_EXE) flow/handoff/scan_chains.py cbfp_array $(handoff_reports)/cbfp_array_chains.txt \
	  $(handoff_folder)/cbfp_array_shift.sdc > $(handoff_folder)/cbfp_array_scan_chains.txt
	$(MAKE) --no-print-directory handoff-check

# Each view read back by the tool that chip integration uses
handoff-check:
	FLOW_HOME=$(FLOW_HOME) TECH_LEF=$(lastword $(shell $(tile) print-TECH_LEF)) \
	  SLOW_LIBERTY="$(call handoff_libraries,WC)" FAST_LIBERTY="$(call handoff_libraries,BC)" \
	  $(PYTHON_EXE) flow/handoff/readback.py $(handoff_folder) $(handoff_reports)/readback.txt
