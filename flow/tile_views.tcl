source $::env(SCRIPTS_DIR)/util.tcl

# One corner a session. With several loaded, every view would get the slow clock-to-output.
set corner $::env(VIEW_CORNER)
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

# CONSTRAINTS WITHOUT DRIVERS AND LOADS
# write_timing_model counts an input's driving cell into every arc, the clock's too, and an output's
# set_load into every point of its load table, so the SDC is read without them. With the 4 fF load
# the outputs came out 12 ps late at SS and 6.5 ps at FF against the flat engine (run abstract_output_load).
set file [open $::env(FLOW_SDC_FILE)]
set constraints [regsub -all -line {^(set_driving_cell|set_load) .*$} [read $file] {}]
close $file
set stripped $::env(VIEW_DIR)/sdm_tile_$corner.sdc
set file [open $stripped w]
puts $file $constraints
close $file
set ::clock_tree_built 1
read_sdc $stripped
if {$::env(VIEW_SPEF) eq ""} { estimate_parasitics -placement }

# CLOCK LATENCY
# The mean arrival at the registers from an ideal edge at the clk pin. The engine delays its own
# register tree by this much against the tile pins.
set file [open $::env(VIEW_DIR)/sdm_tile_clock_$corner.txt w]
puts $file [format %.1f [mean_clock_arrival clk]]
close $file

# VIEWS
set model $::env(VIEW_DIR)/sdm_tile_$corner.lib
write_timing_model -library_name sdm_tile_$corner -cell_name sdm_tile $model

# EARLY VIEW
# The model gives each output the clock-to-output delay of its latest path. Where an output selects
# among registers, its earliest path is far shorter, and hold at the top would read that delay. A
# second library, read for min analysis (read_liberty -min), lowers each output's delay tables by
# the gap between its latest and earliest arrival. The model is nominal, so the gap is measured
# without the derates.
unset_timing_derate
set gaps [dict create]
set data_inputs [lmap port [all_inputs -no_clocks] {get_full_name $port}]
foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    set arrivals {}
    foreach delay {max min} {
      # A search frees the paths of the one before, so each arrival is read at once. Only paths
      # from the clock count, as in the model. A path lists its pins from the end.
      set ends [find_timing_paths -path_delay $delay -${edge}_to $port -group_path_count 1]
      if {![llength $ends]} continue
      set start [get_full_name [lindex [[[lindex $ends 0] path] pins] end]]
      if {$start in $data_inputs} continue
      lappend arrivals [[lindex $ends 0] data_arrival_time]
    }
    if {[llength $arrivals] != 2} continue
    dict set gaps $name $edge [expr {max(([lindex $arrivals 0] - [lindex $arrivals 1]) * 1e12, 0.0)}]
  }
}

proc lower_values {line gap} {
  if {![regexp {^(\s*values\s*\()(.*)(\).*)$} $line -> head body tail]} { return $line }
  set body [regsub -all {[-+]?[0-9]+\.?[0-9]*(?:[eE][-+]?[0-9]+)?} $body "\[format %.5f \[expr {&-$gap}\]\]"]
  return "$head[subst -novariables -nobackslashes $body]$tail"
}

set file [open $model]
set lines [split [read $file] \n]
close $file
set early_lines {}
set pin ""
set arc ""
set table ""
set lowered 0
foreach line $lines {
  if {[regexp {^\s*library\s*\(} $line]} {
    set line "library (sdm_tile_${corner}_early) \{"
  } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
    set arc ""
  } elseif {[regexp {^\s*timing\s*\(\s*\)} $line]} {
    set arc ""
  } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> arc]} {
  } elseif {[regexp {^\s*(cell_rise|cell_fall)\s*\(} $line -> kind]} {
    set table [expr {$kind eq "cell_rise" ? "rise" : "fall"}]
  } elseif {[regexp {^\s*\w+\s*\(} $line] && ![regexp {^\s*(values|index_\d)\s*\(} $line]} {
    set table ""
  } elseif {[regexp {^\s*\}} $line] && $table ne ""} {
    set table ""
  }
  if {$table ne "" && $arc in {rising_edge falling_edge} && [dict exists $gaps $pin $table]} {
    set changed [lower_values $line [dict get $gaps $pin $table]]
    if {$changed ne $line} { incr lowered }
    set line $changed
  }
  lappend early_lines $line
}
set widest [lindex [lsort -real [concat 0 {*}[lmap {name edges} $gaps {dict values $edges}]]] end]
if {![dict size $gaps] || !$lowered} { error "the early view lowered no output of $model" }
set file [open $::env(VIEW_DIR)/sdm_tile_${corner}_early.lib w]
puts -nonewline $file [join $early_lines \n]
close $file
puts "early view: [dict size $gaps] outputs, $lowered tables lowered, largest gap [format %.1f $widest] ps"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/sdm_tile.lef
}
