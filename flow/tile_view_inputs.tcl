source $::env(SCRIPTS_DIR)/util.tcl

# VIEWS OF THE CORNER
# tile_views.tcl writes both libraries first. This session rewrites their input checks in place.
# The engine drives the scan_in pins through long wires, up to 470 ps of transition at SS, so the
# axis reaches 640 ps to keep those pins inside the table.
set corner $::env(VIEW_CORNER)
set model $::env(VIEW_DIR)/sdm_tile_$corner.lib
set early_model $::env(VIEW_DIR)/sdm_tile_${corner}_early.lib
set template input_transition_template
set transitions {5 10 20 40 80 160 320 640}

foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(VIEW_ODB)
if {$::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
}

# CONSTRAINTS FOR THE MEASUREMENT
# The tile's clock, derates, mode and loads, without drivers, uncertainty and port budgets. The top
# applies its own uncertainty, and every input is launched from the ideal clk edge instead. The
# file goes to the work folder, since the hand-off fails on files in VIEW_DIR that it does not list.
set file [open $::env(FLOW_SDC_FILE)]
set constraints [regsub -all -line \
  {^(set_driving_cell|set_clock_uncertainty|set_input_delay|set_output_delay) .*$} [read $file] {}]
close $file
set measured $::env(OBJECTS_DIR)/sdm_tile_${corner}_inputs.sdc
set file [open $measured w]
puts $file $constraints
close $file
set ::clock_tree_built 1
read_sdc $measured
if {$::env(VIEW_SPEF) eq ""} { estimate_parasitics -placement }
set_propagated_clock [all_clocks]
set data_inputs [all_inputs -no_clocks]
set_input_delay 0 -clock clk $data_inputs
set period [get_property [get_clocks clk] period]
puts "input requirements against a $period ps period at [llength $transitions] transitions"

# REQUIREMENTS
# With the input launched at the ideal edge, setup slack is the period less the setup requirement,
# and hold slack is the hold requirement negated. Each transition is a whole timing update.
proc timed {slack} {
  return [expr {[string is double -strict $slack] && abs($slack) < 1e6}]
}

set requirements [dict create]
foreach transition $transitions {
  set_input_transition $transition $data_inputs
  foreach port $data_inputs {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      set setup_slack [get_property $port slack_max_$edge]
      set hold_slack [get_property $port slack_min_$edge]
      if {[timed $setup_slack]} { dict lappend requirements [list $name setup_rising $edge] [expr {$period - $setup_slack}] }
      if {[timed $hold_slack]} { dict lappend requirements [list $name hold_rising $edge] [expr {-$hold_slack}] }
    }
  }
}

proc table_values {requirements pin arc edge} {
  set key [list $pin $arc $edge]
  if {![dict exists $requirements $key]} { return "" }
  set values [dict get $requirements $key]
  if {[llength $values] != [llength $::transitions]} { return "" }
  return [join [lmap value $values {format %.5f $value}] ", "]
}

# INPUT TABLES
# Each scalar setup_rising or hold_rising constraint of a data input becomes a table over the input's
# transition. Arcs the measurement did not time keep their scalar.
proc rewrite_inputs {path requirements} {
  set template $::template
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  if {[lsearch -regexp $lines "lu_table_template\\($template\\)"] >= 0} { error "$path already has input tables" }
  set rewritten {}
  set pin ""
  set arc ""
  set edge ""
  set tables 0
  set kept 0
  set last_template -1
  foreach line $lines {
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
      set arc ""
    } elseif {[regexp {^\s*timing\s*\(\s*\)} $line]} {
      set arc ""
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> arc]} {
    } elseif {[regexp {^(\s*)(rise|fall)_constraint\s*\(\s*scalar\s*\)(.*)$} $line -> indent edge tail]} {
      set values [table_values $requirements $pin $arc $edge]
      if {$arc in {setup_rising hold_rising} && $values ne ""} {
        set line "$indent${edge}_constraint($template)$tail"
        incr tables
      } else {
        set edge ""
        if {$arc in {setup_rising hold_rising}} { incr kept }
      }
    } elseif {$edge ne "" && [regexp {^(\s*)values\s*\(} $line -> indent]} {
      set line "${indent}values(\"[table_values $requirements $pin $arc $edge]\");"
      set edge ""
    }
    if {[regexp {^\s*lu_table_template\s*\(} $line]} { set last_template [llength $rewritten] }
    lappend rewritten $line
  }
  if {$last_template < 0} { error "$path has no lu_table_template to follow" }

  # The new template goes after the last one the model wrote, at the end of its block.
  set end [lsearch -start $last_template -regexp $rewritten {^\s*\}\s*$}]
  set index [join [lmap transition $::transitions {format %.5f $transition}] ", "]
  set rewritten [linsert $rewritten [expr {$end + 1}] \
    "  lu_table_template($template) \{" \
    "    variable_1 : constrained_pin_transition;" \
    "    index_1(\"$index\");" \
    "  \}"]
  set file [open $path w]
  puts -nonewline $file [join $rewritten \n]
  close $file
  return [list $tables $kept]
}

foreach path [list $model $early_model] {
  lassign [rewrite_inputs $path $requirements] tables kept
  if {!$tables} { error "no input constraint of $path was rewritten" }
  puts "input tables: $path, $tables tables over [llength $transitions] transitions, $kept scalars kept"
}
