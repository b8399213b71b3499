# cbfp_array before detailed placement

# The R entry register's copies, fixed by their columns through global
# placement and repair (flow/cbfp_array/global_place.tcl), are legalized
# like any other cell from here on.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^exponent/g_column\\?\[\d\\?\]\.copy_} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "R entry copies released for legalization: $released flops"
