# Skew of clk over the flops of cbfp_array and all its tiles, flat, at one corner
# Unlike array_skew.tcl, it times each tile flop on its own and reports the spread inside a tile.

if {![info exists flat_loaded]} {
  set flat_load_only 1
  source [file join [file dirname [info script]] flat_timing.tcl]
  unset flat_load_only
}
source [file join [file dirname [info script]] .. flow lib spares.tcl]
set skew_limit 100.0
set skew_failures {}

# flops and their clocks
# A flop's arrival is midway between its early and late arrival, as the
# block sign-off measures a tree, so that the derates do not count as skew.
# Spare flops are left out, since their clock pins are tied low until an
# ECO uses them.
set unclocked {}
set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[is_spare [get_full_name [get_cells -of_objects $pin]]]} {
    continue
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  lappend arrivals [list [expr {($early + $late) / 2}] [get_full_name $pin]]
}
set clk_names {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  dict set clk_names [get_full_name $pin] 1
}
set sinks {}
foreach entry $arrivals {
  if {[dict exists $clk_names [lindex $entry 1]]} {
    lappend sinks $entry
  }
}
set sinks [lsort -real -index 0 $sinks]

set report [open $folder/clock_arrival.txt w]
foreach entry $sinks {
  puts $report [format "%.1f %s" {*}$entry]
}
close $report

# levels
set levels {top {} tiles {}}
set tile_times {}
foreach entry $sinks {
  lassign $entry time name
  set tile [lindex [split $name /] 0]
  if {$tile in $tiles} {
    dict lappend levels tiles $time
    dict lappend tile_times $tile $time
  } else {
    dict lappend levels top $time
  }
}
dict for {level times} $levels {
  if {![llength $times]} {
    lappend skew_failures "no clk flop in the $level"
    continue
  }
  puts [format "clock arrival %s: %d flops, %.1f to %.1f ps" $level [llength $times] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
set widest 0.0
set widest_tile ""
dict for {tile times} $tile_times {
  set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
  if {$spread >= $widest} {
    set widest $spread
    set widest_tile $tile
  }
}
if {[dict size $tile_times]} {
  puts [format "clock arrival inside one tile: at most %.1f ps (%s)" $widest $widest_tile]
}

# skew
if {[llength $unclocked]} {
  lappend skew_failures "[llength $unclocked] flops without a clock, such as [lrange $unclocked 0 2]"
}
if {[llength $sinks]} {
  lassign [lindex $sinks 0] earliest earliest_pin
  lassign [lindex $sinks end] latest latest_pin
  set skew [expr {$latest - $earliest}]
  puts [format "clock skew clk %.1f ps (limit %.0f) over %d flops: earliest %.1f at %s, latest %.1f at %s" \
    $skew $skew_limit [llength $sinks] $earliest $earliest_pin $latest $latest_pin]
  if {$skew > $skew_limit} {
    lappend skew_failures [format "skew %.1f ps over %.0f" $skew $skew_limit]
  }
}

# verdict
if {[llength $skew_failures]} {
  puts "SKEW FAIL at $corner: [join $skew_failures {; }]"
} else {
  puts "SKEW PASS at $corner"
}
if {![info exists flat_session]} {
  exit [expr {[llength $skew_failures] > 0}]
}
