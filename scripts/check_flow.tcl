# Flow checks of a placed level, for CI

source $::env(SCRIPTS_DIR)/load.tcl

set failures 0
proc fail {text} {
  global failures
  incr failures
  puts "FAIL: $text"
}

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# stage logs and reports
#
# A constraint that matches nothing shows as a warning when the SDC is first
# read, in synthesis; the later stages read the flow's rewritten copy.
set logs {1_synth 2_1_floorplan 2_3_floorplan_tapcell 2_4_floorplan_pdn 3_1_place_gp_skip_io
  3_3_place_gp 3_4_place_resized 3_5_place_dp}
foreach stage $logs {
  set path $::env(LOG_DIR)/$stage.log
  if {![file exists $path]} {
    fail "log $path is missing"
    continue
  }
  set text [read_text $path]
  foreach line [regexp -all -inline -line {^.*\[(?:WARNING|ERROR) STA-\d+\] (?:[\w ]+ '[^']*' not found|no valid objects).*$} $text] {
    fail "$stage: $line"
  }
  foreach line [regexp -all -line -inline {^.*\[ERROR [A-Z]+-\d+\].*$} $text] {
    fail "$stage: $line"
  }
  foreach line [regexp -all -line -inline {^.*\[WARNING PDN-\d+\].*$} $text] {
    fail "$stage: $line"
  }
  foreach line [regexp -all -line -inline {^.*unconstrained endpoint.*$} $text] {
    fail "$stage: $line"
  }
}
foreach report {2_floorplan_final.rpt 3_global_place.rpt 3_resizer.rpt 3_detailed_place.rpt} {
  if {![file exists $::env(REPORTS_DIR)/$report]} {
    fail "report $::env(REPORTS_DIR)/$report is missing"
  }
}

# placed database
load_design 3_place.odb 3_place.sdc
source $::env(PROJECT_DIR)/flow/lib/spares.tcl
set block [ord::get_db_block]

set unconstrained $::env(REPORTS_DIR)/check_setup.rpt
check_setup -verbose -unconstrained_endpoints -loops > $unconstrained
set text [read_text $unconstrained]
if {[regexp {\S} $text]} {
  fail "check_setup on the placed database:\n$text"
}

# Spare flops are the only unclocked registers, since their clock pins are
# tied low until an ECO uses them.
set unclocked $::env(REPORTS_DIR)/check_setup_unclocked.rpt
check_setup -verbose -no_clock > $unclocked
foreach line [split [read_text $unclocked] \n] {
  if {[regexp {^\s*$|^Warning: There (is|are) \d+ unclocked register/latch pins?\.$} $line]
      || ([regexp {^\s+(\S+)/\w+$} $line -> inst] && [is_spare $inst])} {
    continue
  }
  fail "check_setup -no_clock on the placed database: $line"
}

if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}

# macro placement
set core [$block getCoreArea]
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    fail "macro $name has orientation [$inst getOrient]"
  }
}
puts "$macros macros checked"

# supply connections
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 10} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      }
    }
  }
}
if {$open_supplies > 10} {
  fail "[expr {$open_supplies - 10}] more supply pins are on no net"
}
foreach net {VDD VSS} {
  if {[$block findNet $net] eq "NULL"} {
    fail "supply net $net is missing"
  } elseif {[catch {check_power_grid -net $net -error_file $::env(REPORTS_DIR)/grid_$net.rpt} message]} {
    fail "check_power_grid $net: $message"
  }
}

if {$failures} {
  puts "check_flow: $failures failures"
  exit 1
}
puts "check_flow: passed"
