# Workload power of the tile before routing, at sign-off's corner and mode

set activity $::env(POWER_ACTIVITY)
if {![file exists $activity]} {
  puts "POWER FAIL: no activity file $activity"
  exit 1
}

foreach library $::env(TYPICAL_LIB_FILES) {
  read_liberty $library
}
set stage $::env(POWER_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb

set ::env(SIGNOFF_MODE) func
if {$stage ne "3_place"} {
  set ::clock_tree_built 1
}
read_sdc $::env(TIMING_SDC)
read_sdc $::env(PROJECT_DIR)/constraints/cbfp_tile_drivers.sdc
if {$stage ne "3_place"} {
  set_propagated_clock [all_clocks]
}

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Activity
#
# The file is sign-off's, from its gate-level run of the workload, and sets
# each pin by name. It fits only a database made from the netlist that it
# was simulated on: a new synthesis renumbers the unnamed gates, and the
# same name then marks another gate. Cells added since then, such as repair
# and clock buffers, take the activity that OpenSTA propagates to them.
# Registers alone are not enough, because OpenSTA's propagation through the
# multipliers and adders read three times the combinational power.
namespace eval ::so {}
source $activity

set pins 0
set annotated 0
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst liberty_cell] eq ""} continue
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[get_property $pin direction] in {power ground} || [get_nets -quiet -of_objects $pin] eq ""} continue
    incr pins
    if {[lindex [get_property $pin activity] 2] eq "user"} {
      incr annotated
    }
  }
}
set share [expr {100.0 * $annotated / max($pins, 1)}]
puts [format "activity from the workload on %d of %d pins (%.1f%%)" $annotated $pins $share]

# Power groups
#
# OpenSTA's groups match sign-off's split: clock is the tree and its gates,
# sequential the flops.
set report $::env(REPORTS_DIR)/power_$stage.txt
report_power -digits 4 > $report
set figures [sta::design_power [sta::cmd_scene]]
set names {total sequential combinational clock}
foreach name $names values [list [lrange $figures 0 3] [lrange $figures 4 7] [lrange $figures 8 11] [lrange $figures 12 15]] {
  lassign $values internal switching leakage total
  puts [format "power %-14s %.3f mW (internal %.3f, switching %.3f, leakage %.3f)" $name [expr {$total * 1e3}] \
    [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}]]
}

# A share this low means the database is not the simulated netlist.
if {$share < 90} {
  puts "POWER FAIL: activity on [format %.1f $share]% of the pins, at least 90% needed"
  exit 1
}
