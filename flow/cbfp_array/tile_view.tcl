# cbfp_tile timing view at one corner from its clock-tree database

# The top's tree is balanced to the insertion delay of the tile's own tree,
# which its placed views do not have. The clock is propagated here, so the
# view's clock tree path and every arc carry that delay.
set corner $::env(VIEW_CORNER)
set libraries [dict get {slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES} $corner]
foreach library $::env($libraries) {
  read_liberty $library
}
read_db $::env(TILE_DATABASE)

set ::timing_view 1
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/cbfp_tile.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]
report_clock_latency

write_timing_model -library_name cbfp_tile_$corner $::env(TILE_VIEWS)/cbfp_tile_$corner.lib
