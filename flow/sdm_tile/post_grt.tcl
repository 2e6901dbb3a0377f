# INPUT HOLD
# An input's hold is timed against one reference register at the mean clock arrival of the whole
# tile, while the two registers of an internal path mostly share a leaf or sit on neighbouring ones.
# From global routes to extracted routes on the tile of clean_signoff_third, hold at FF moved by
# -10.8 ps at the first percentile of the 411 input endpoints below 25 ps (-12.8 ps at worst), and by
# -3.1 ps at the first percentile of 9,105 register endpoints (run tile_input_hold). The flow's repair
# uses HOLD_SLACK_MARGIN for both, so the inputs are repaired once more with INPUT_HOLD_MARGIN ps more,
# by lowering their minimum delays for that repair only.
set_propagated_clock [all_clocks]
set written [file join $::env(RESULTS_DIR) 5_1_grt_input_delays.sdc]
write_sdc -no_timestamp $written
set file [open $written]
set minimum_delays {}
foreach line [split [read $file] \n] {
  if {![regexp {^set_input_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -min -add_delay -reference_pin \[get_pins \{(.+)\}\] \[get_ports \{(.+)\}\]$} \
    $line -> delay clock reference port]} continue
  lappend minimum_delays [list $delay $clock $reference $port]
}
close $file
file delete $written
if {![llength $minimum_delays]} {
  error "no minimum input delay with a reference pin in the written SDC"
}

# The reference register was chosen on the tree's placement estimate. Repaired against it, the inputs
# kept only 12.2 ps against the mean on global routes (run tile_input_hold), so the repair counts from
# the mean on global routes, and the flow's own delays come back after it.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
estimate_parasitics -global_routing
set outside [at_mean_arrival clk]
global_route -start_incremental
source [file join [file dirname [info script]] .. heavy_nets.tcl]
if {[sta::worst_slack_cmd max] < 0} {
  repair_timing_helper -setup
}
foreach entry $minimum_delays {
  lassign $entry delay clock reference port
  set_input_delay [expr {$delay - $::env(INPUT_HOLD_MARGIN)}] {*}$outside -min [get_ports $port]
}
if {[info exists ::env(HOLD_DELAY_CELLS)]} {
  set delay_cells [get_lib_cells $::env(HOLD_DELAY_CELLS)]
  unset_dont_use $delay_cells
}
repair_timing_helper -hold
if {[info exists delay_cells]} {
  set_dont_use $delay_cells
}
foreach entry $minimum_delays {
  lassign $entry delay clock reference port
  set_input_delay $delay -clock [get_clocks $clock] -min -reference_pin [get_pins $reference] [get_ports $port]
}
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_input_hold.rpt
puts "Hold: [llength $minimum_delays] inputs repaired with $::env(INPUT_HOLD_MARGIN) ps more hold"

# REPORT
estimate_parasitics -global_routing
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts [format "Slack %s: setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" $corner \
    [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
    [expr {[sta::worst_slack_scene $scene min] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
}

source [file join [file dirname [info script]] .. supply_connect.tcl]
