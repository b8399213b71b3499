# Combinational arcs of a timing view over the input transition

# The combinational tables of one model, by pin, related pin and table
proc combinational_tables {liberty} {
  set file [open $liberty]
  set lines [split [read $file] "\n"]
  close $file
  set tables {}
  set pin ""
  set related ""
  set type ""
  set table ""
  foreach line $lines {
    regexp {^\s*pin\("(.*)"\) \{} $line -> pin
    if {[regexp {^\s*timing\(\) \{} $line]} {
      set related ""
      set type ""
    }
    regexp {^\s*related_pin : "(.*)";} $line -> related
    regexp {^\s*timing_type : (\w+);} $line -> type
    regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table
    if {$type eq "combinational" && [regexp {^\s*values\("(.*)"\);$} $line -> values]} {
      dict set tables [list $pin $related $table] $values
    }
  }
  return $tables
}

# Rewrites each combinational table of the view as two rows, the sharp
# model's and the view's own, indexed by the two input transitions. Each
# load template gains a twin with the input transition as its first index.
proc add_transition_index {liberty sharp_liberty sharp budget} {
  set sharp_tables [combinational_tables $sharp_liberty]
  set file [open $liberty]
  set lines [split [read $file] "\n"]
  close $file

  set patched {}
  set pin ""
  set related ""
  set type ""
  set table ""
  set template ""
  set rewritten 0
  set twins {}
  foreach line $lines {
    # load template and its twin
    if {[regexp {^(\s*)lu_table_template\((\w+)\) \{} $line -> indent template]} {
      set template_indent $indent
    }
    if {$template ne "" && [regexp {^\s*index_1\("(.*)"\);} $line -> loads]} {
      dict set twins $template $loads
    }
    lappend patched $line
    if {$template ne "" && [regexp {^\s*\}$} $line]} {
      set loads [dict get $twins $template]
      lappend patched "${template_indent}lu_table_template(${template}_transition) \{" \
        "$template_indent  variable_1 : input_net_transition;" \
        "$template_indent  variable_2 : total_output_net_capacitance;" \
        "$template_indent  index_1(\"$sharp, $budget\");" \
        "$template_indent  index_2(\"$loads\");" \
        "$template_indent\}"
      set template ""
      continue
    }

    # combinational tables
    regexp {^\s*pin\("(.*)"\) \{} $line -> pin
    if {[regexp {^\s*timing\(\) \{} $line]} {
      set related ""
      set type ""
    }
    regexp {^\s*related_pin : "(.*)";} $line -> related
    regexp {^\s*timing_type : (\w+);} $line -> type
    if {$type ne "combinational"} continue
    if {[regexp {^(\s*)(cell_rise|cell_fall|rise_transition|fall_transition)\((\w+)\) \{$} $line -> indent table name]} {
      set patched [lreplace $patched end end "$indent$table\(${name}_transition\) \{"]
    } elseif {[regexp {^(\s*)index_1\("(.*)"\);$} $line -> indent loads]} {
      set patched [lreplace $patched end end "${indent}index_1(\"$sharp, $budget\");" "${indent}index_2(\"$loads\");"]
    } elseif {[regexp {^(\s*)values\("(.*)"\);$} $line -> indent values]} {
      set key [list $pin $related $table]
      if {![dict exists $sharp_tables $key]} {
        error "the sharp model has no $table from $related to $pin"
      }
      set sharp_values [dict get $sharp_tables $key]
      set patched [lreplace $patched end end "${indent}values(\"$sharp_values\", \\" "${indent}       \"$values\");"]
      incr rewritten
    }
  }

  if {$rewritten != [dict size $sharp_tables]} {
    error "$rewritten combinational tables rewritten, the sharp model has [dict size $sharp_tables]"
  }
  set file [open $liberty w]
  puts -nonewline $file [join $patched "\n"]
  close $file
  puts "Combinational arcs: $rewritten tables over input transitions of $sharp and $budget ps"
}
