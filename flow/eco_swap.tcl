source $::env(SCRIPTS_DIR)/load.tcl

# DESIGN
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]

# Each corner reads the SPEF of the routed level, and the SDC is sourced on the extracted tree, so
# that the port delays count from its mean arrival. A set_load after a timing update is timed wrongly
# until the SPEF is read again.
proc read_extracted {} {
  foreach corner $::env(CORNERS) { read_spef -corner $corner $::env(ECO_SPEF) }
}
read_extracted
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
unset_case_analysis [get_ports scan_en]
if {[info exists ::env(SCAN_ENABLE_HOLD)] && $::env(SCAN_ENABLE_HOLD)} {
  set_input_delay {*}$outside -min 0 [get_ports scan_en]
}
if {[info exists ::env(INPUT_HOLD_TCL)]} {
  source $::env(INPUT_HOLD_TCL)
  set_input_delay {*}$outside -min [expr {-$::env(INPUT_HOLD_MARGIN)}] [hold_margin_inputs]
}
if {[info exists ::env(TILE_EARLY_DERATE)]} {
  set_timing_derate -early $::env(TILE_EARLY_DERATE) -cell_delay [get_lib_cells */sdm_tile]
}
read_extracted

# TWINS
# Every cell of the kit comes in three threshold voltages with one footprint and the same pins, only
# the implant layers differ, so a swap leaves the routes as they are. Slowest first.
set ::flavours {R L SL}
proc twin {inst step} {
  set master [$inst getMaster]
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} [$master getName] -> base flavour]} { return NULL }
  set index [expr {[lsearch $::flavours $flavour] + $step}]
  if {$index < 0 || $index >= [llength $::flavours]} { return NULL }
  return [[ord::get_db] findMaster ${base}_ASAP7_75t_[lindex $::flavours $index]]
}

proc worst {side corner} {
  set scene [sta::find_scene $corner]
  return [list [expr {[sta::worst_slack_scene $scene $side] * 1e12}] \
    [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]]
}

proc endpoint_slack {pin side corner} {
  set ends [find_timing_paths -path_delay $side -corner $corner -to $pin -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} { return 1e6 }
  return [expr {[[lindex $ends 0] slack] * 1e12}]
}

# The cells of the data path into an endpoint, nearest the endpoint first. The clock tree stays as it is.
proc path_cells {end} {
  set cells {}
  foreach pin [lreverse [[$end path] pins]] {
    if {[$pin is_top_level_port]} continue
    if {[sta::is_clock $pin]} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst ni $cells} { lappend cells $inst }
  }
  return $cells
}

# Endpoints by name: a path found before a swap is no longer valid after it.
proc failing {side corner target} {
  set found {}
  foreach end [find_timing_paths -path_delay $side -corner $corner -slack_max [sta::time_sta_ui [expr {$target * 1e-12}]] \
      -group_path_count 1000 -endpoint_path_count 1] {
    lappend found [list [get_full_name [[$end vertex] pin]] [expr {[$end slack] * 1e12}]]
  }
  return $found
}

# A swap stands if the endpoint gains and the other side, at its own corner, loses neither worst
# slack below its target nor total negative slack.
proc try_swaps {name side corner step other_side other_corner other_target} {
  set pin [get_pins $name]
  set end [lindex [find_timing_paths -path_delay $side -corner $corner -to $pin -group_path_count 1 -endpoint_path_count 1] 0]
  set swaps 0
  foreach inst [path_cells $end] {
    set twin [twin $inst $step]
    if {$twin eq "NULL"} continue
    set before [endpoint_slack $pin $side $corner]
    lassign [worst $other_side $other_corner] other_worst other_total
    set master [$inst getMaster]
    $inst swapMaster $twin
    set after [endpoint_slack $pin $side $corner]
    lassign [worst $other_side $other_corner] new_worst new_total
    if {$after > $before && $new_total >= $other_total - 0.01 && $new_worst >= min($other_worst, $other_target)} {
      puts [format "ECO: %s %s -> %s, %s %s %.1f -> %.1f ps" [$inst getName] [$master getName] [$twin getName] \
        $name $side $before $after]
      lappend ::swapped [list [$inst getName] [$master getName] [$twin getName]]
      incr swaps
    } else {
      $inst swapMaster $master
    }
    if {$after >= $::targets($side)} break
  }
  return $swaps
}

proc report_state {stage} {
  lassign [worst max slow] setup setup_total
  lassign [worst min fast] hold hold_total
  puts [format "ECO %s: setup %.1f ps (TNS %.1f) at SS, hold %.1f ps (TNS %.1f) at FF" $stage $setup $setup_total $hold $hold_total]
}

# SWAPS
# Hold is fixed first with slower twins, then setup with faster ones. Each side aims at a target above
# zero, which covers the step from this timing to sign-off's.
set ::targets(max) $::env(ECO_SETUP_TARGET)
set ::targets(min) $::env(ECO_HOLD_TARGET)
set ::swapped {}
report_state "before swaps"
foreach end [failing min fast $::targets(min)] {
  try_swaps [lindex $end 0] min fast -1 max slow $::targets(max)
}
foreach end [failing max slow $::targets(max)] {
  try_swaps [lindex $end 0] max slow 1 min fast $::targets(min)
}

# SLEW
# A pin over its slew limit gets the faster twins of its net's driver, which drive harder, as long as
# its slew falls and hold keeps its worst and total slack.
proc slew_violators {} {
  with_output_to_variable text { report_check_types -max_slew -violators }
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} { lappend pins $pin }
  }
  return [lsort -unique $pins]
}

foreach name [slew_violators] {
  set driver [[[sta::sta_to_db_pin [get_pins $name]] getNet] getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  while {[set twin [twin $inst 1]] ne "NULL"} {
    set before [get_property [get_pins $name] slew_max]
    lassign [worst min fast] hold hold_total
    set master [$inst getMaster]
    $inst swapMaster $twin
    set after [get_property [get_pins $name] slew_max]
    lassign [worst min fast] new_hold new_total
    if {!($after < $before && $new_total >= $hold_total - 0.01 && $new_hold >= min($hold, $::targets(min)))} {
      $inst swapMaster $master
      break
    }
    puts [format "ECO: %s %s -> %s, slew at %s %.1f -> %.1f ps" [$inst getName] [$master getName] [$twin getName] \
      $name $before $after]
    lappend ::swapped [list [$inst getName] [$master getName] [$twin getName]]
  }
}
report_state "after [llength $::swapped] swaps"
puts "ECO: [llength [slew_violators]] pins over their slew limit"
foreach {side corner} {max slow min fast} {
  foreach end [failing $side $corner $::targets($side)] {
    puts [format "ECO: %s %s still at %.1f ps" {*}[linsert $end 1 $side]]
  }
}

set file [open $::env(ECO_SWAPS) w]
foreach swap $::swapped { puts $file [join $swap ,] }
close $file
write_db $::env(ECO_OUTPUT)
