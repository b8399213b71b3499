# Clock skew over the registers of cbfp_array and of its tiles, at each corner
# Unlike clock_skew.tcl, it bounds each tile by its view's insertion range and runs from the clock tree on.

# A tile's registers see the arrival at its clock pin plus the tile's own
# insertion delay, which its Liberty view at that corner gives as the least
# and greatest clock tree path.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PROJECT_DIR)/flow/lib/spares.tcl
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(SPEF_FILES)]} {
  foreach {corner spef} $::env(SPEF_FILES) {
    read_spef -corner $corner $spef
  }
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set limit $::env(SKEW_LIMIT)

proc view_insertion {view kind} {
  set file [open $view]
  set text [read $file]
  close $file
  set pattern {_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)}
  if {![regexp $kind$pattern $text -> value]} {
    error "$view gives no $kind clock tree path"
  }
  return $value
}

set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
set registers [dict get $latencies clk]
set failed 0

# Registers on no clock
#
# Spare flops are left out, since their clock pins are tied low until an
# ECO uses them.
set clocked {}
dict for {clock pins} $latencies {
  dict for {pin corners} $pins {
    dict set clocked [get_full_name $pin] 1
  }
}
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [get_cells -of_objects $pin]
  if {[get_property $inst ref_name] in [::clock_arrival::macros] || [is_spare [get_full_name $inst]]} {
    continue
  }
  if {![dict exists $clocked [get_full_name $pin]]} {
    lappend unclocked [get_full_name $pin]
  }
}
puts "[llength $unclocked] registers on no clock: [lrange $unclocked 0 4]"
if {[llength $unclocked]} {
  set failed 1
}
foreach corner {slow fast} {
  set view [lindex $::env([string toupper $corner]_LIB_FILES) end]
  set top {}
  dict for {pin corners} $registers {
    lappend top [expr {[dict get $corners $corner] * 1e12}]
  }
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set vertex [lindex [[sta::find_pin "[$inst getName]/clk"] vertices] 0]
      lappend pins [expr {[dict get [::clock_arrival::at_vertex $vertex rise] clk $corner] * 1e12}]
    }
  }
  set top_first [tcl::mathfunc::min {*}$top]
  set top_last [tcl::mathfunc::max {*}$top]
  set top_mean [expr {[tcl::mathop::+ {*}$top] / [llength $top]}]
  set pin_first [tcl::mathfunc::min {*}$pins]
  set pin_last [tcl::mathfunc::max {*}$pins]
  set tile_first [expr {$pin_first + [view_insertion $view min]}]
  set tile_last [expr {$pin_last + [view_insertion $view max]}]
  set skew [expr {max($top_last, $tile_last) - min($top_first, $tile_first)}]
  puts [format "%s: top registers %.1f to %.1f ps (mean %.1f), tile clock pins %.1f to %.1f ps, tile registers %.1f to %.1f ps, skew %.1f ps" \
    $corner $top_first $top_last $top_mean $pin_first $pin_last $tile_first $tile_last $skew]
  if {$skew > $limit} {
    set failed 1
  }
}

if {$failed} {
  puts "ARRAY SKEW FAIL: over $limit ps or registers on no clock"
  exit 1
}
puts "ARRAY SKEW PASS: at most $limit ps"
