# The router's checker over a database written by the top's ECO, in a session of its own
#
# flow/cbfp_array/eco.tcl starts this script on the database that it has
# just routed, since the router's checker in the routing session itself
# keeps the design as the router saw it, with the held nets as bare
# obstructions, and there read no marker at all. The markers go to
# ECO_MARKERS_REPORT, in the router's own report format.

read_db $::env(ECO_MARKERS_DB)
set_thread_count $::env(NUM_CORES)
drt::check_drc -output_file $::env(ECO_MARKERS_REPORT) -marker_name eco_markers
set category [[ord::get_db_block] findMarkerCategory eco_markers]
if {$category eq "NULL"} {
  error "ECO: the router's checker wrote no marker category"
}
puts "ECO: the router's checker left [$category getMarkerCount] markers"
