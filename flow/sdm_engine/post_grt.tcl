# REPAIR ON GLOBAL ROUTES
# The flow's own repair after global routing is skipped, because its legalization would drag the
# buffers that land over a tile for up to 100 um. The same repairs run here, each followed by
# moving those buffers off the tiles before legalization.
set ::evacuate [file join [file dirname [info script]] .. evacuate.tcl]
set_propagated_clock [all_clocks]

# SCAN ENABLE
# The flow frees scan_en so that the chains are timed, but a port without an input delay starts no
# path, so its own paths to the SE pins were never repaired, and the fourth flat timing found hold at
# -91 ps (SS, shift) on u_fetch_arb. scan_en switches on the tester's clock, as scan_in does, so it
# takes scan_in's minimum budget. Setup stays free, since scan_en is steady in both modes.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
if {$::env(SCAN_ENABLE_HOLD)} {
  set_input_delay {*}$outside -min 0 [get_ports scan_en]
}

source $::env(INPUT_HOLD_TCL)
set margin_inputs [hold_margin_inputs]
puts "Hold: [llength $margin_inputs] inputs get $::env(INPUT_HOLD_MARGIN) ps more hold in repair"

# The repairs run inside the incremental route, so that the router knows every net they make. A net
# made outside it crashed the router in the next detailed_placement (signal 11 in addDirtyNet).
proc reroute {name repairs} {
  global_route -start_incremental
  uplevel 1 $repairs
  source $::evacuate
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_$name.rpt
}

# CLOCK TRIM
# The taps were balanced on placement estimates, and on global routes single taps moved by up to 16 ps
# against their tiles. As in the balance, FF decides: a tap that is early at FF gets one buffer more,
# and in one that is later at FF than a buffer's step there, and late at SS by more than TAP_LATE, the
# nearest delay buffer that is not yet the fastest becomes the fastest trim buffer. Taking the buffer
# out instead crashed the router in detailed_placement, on the net destroyed inside the incremental
# route.
set ::clock_parasitics global_routing
source [file join [file dirname [info script]] clock_common.tcl]
update_timing
lassign [tap_targets] targets tile_pins
set registers_of [tap_registers]
set fastest [[ord::get_db] findMaster [lindex $::env(TAP_TRIM_BUFFERS) 0]]
global_route -start_incremental
dict for {tap inst} [taps] {
  if {![dict exists $registers_of $tap]} continue
  lassign [tap_error [dict get $registers_of $tap] [dict get $targets $tap]] slow fast
  set input [$inst findITerm A]
  set change 0
  if {$fast < 0} {
    insert_delays $input 1 clktrim_$tap
    set change 1
  } elseif {$fast > $::env(TAP_FAST_STEP) && $slow > $::env(TAP_LATE)} {
    foreach delay [delay_chain $inst] {
      if {[$delay getMaster] eq $fastest} continue
      $delay swapMaster $fastest
      set change -1
      break
    }
  }
  puts [format "Clock: tap %s at %+.1f ps at SS and %+.1f ps at FF from its tiles on global routes, %s" $tap $slow $fast \
    [dict get {1 "one delay buffer more" 0 "unchanged" -1 "one delay buffer made the fastest"} $change]]
}
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_clock_trim.rpt

# Slew and load are repaired on placement parasitics first, which is quick. The second round repairs
# the long segments that moving buffers off the tiles leaves behind.
reroute repair_design {
  estimate_parasitics -placement
  repair_design_helper
  source $::evacuate
  estimate_parasitics -placement
  repair_design_helper
}

# A last round on global routes catches the nets whose routes are longer than the estimate.
reroute repair_routes {
  estimate_parasitics -global_routing
  repair_design_helper
}

reroute repair_timing {
  estimate_parasitics -global_routing
  repair_timing_helper -setup
}

# HOLD AT MINIMUM CAPACITANCE
# The platform's layer values are a correlation on dense blocks. The top's long wires run through
# sparse margins and the shared column, where extraction gives far less: in engine_signoff_fourth the
# desc_rsp wires ran 136 um on M3 at 0.085 fF/um against the platform's 0.154, so their hold looked met
# here by 6 ps and missed at sign-off by 15 ps. Hold is repaired with the lowest capacitance per um that
# the extraction of that run gave on nets lying on one layer (5th percentile), at FF only, and the
# platform values come back for everything after. Resistance stays at the platform's value, which
# extraction matched (31.7 ohm/um on that M3 wire against 36.3). With the low values at SS as well, the
# repair judged setup on them and put 60 ps hold buffers on the ready inputs (desc_req_ready), which
# missed setup by up to 24 ps at SS once the platform values were back (engine run 16).
# The tile's view gives each output one clock-to-output arc, that of its latest path, so hold from a
# tile output is repaired against a tile that is earlier by TILE_EARLY_DERATE (see config.mk).
# The low values also shorten the clock wires, and a capture clock with a long wire then looks earlier
# than it is: on the engine of run tile_port_buffers hold was met here by 5 ps and missed by 8.9 ps
# with the platform values back, from station 3 to u_fetch_arb/entry_addr, whose tap ends in 44 ps of
# wire. A second repair therefore runs on the platform values. It keeps the margins of the inputs and
# the tiles but repairs only to zero, since these values are already the pessimistic side for such
# paths: with HOLD_SLACK_MARGIN it put 666 more buffers on 752 endpoints, 474 of them met, and to zero
# 227 buffers on 278 endpoints.
reroute repair_hold {
  foreach {layer resistance capacitance} {
    M2 4.62311E-02 0.132
    M3 3.63251E-02 0.085
    M4 2.03083E-02 0.128
    M5 1.93005E-02 0.097
    M6 1.18619E-02 0.096
    M7 1.25311E-02 0.123
  } {
    set_layer_rc -corner fast -layer $layer -resistance $resistance -capacitance $capacitance
  }
  set_timing_derate -early $::env(TILE_EARLY_DERATE) -cell_delay [get_lib_cells */sdm_tile]
  set_input_delay {*}$outside -min [expr {-$::env(INPUT_HOLD_MARGIN)}] $margin_inputs
  estimate_parasitics -global_routing
  repair_timing_helper -hold
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -global_routing
  set margin $::env(HOLD_SLACK_MARGIN)
  set ::env(HOLD_SLACK_MARGIN) 0
  repair_timing_helper -hold
  set ::env(HOLD_SLACK_MARGIN) $margin
  set_input_delay {*}$outside -min 0 $margin_inputs
  set_timing_derate -early 0.95 -cell_delay [get_lib_cells */sdm_tile]
}

# REPORT
estimate_parasitics -global_routing
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts [format "Slack %s: setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" $corner \
    [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
    [expr {[sta::worst_slack_scene $scene min] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
}
puts "Electrical: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
report_check_types -max_slew -max_capacitance -violators
source [file join [file dirname [info script]] clock_report.tcl]

source [file join [file dirname [info script]] .. supply_connect.tcl]
