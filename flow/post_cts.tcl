source $::env(POST_CTS_CLOCK_TCL)
source [file join [file dirname [info script]] scan_restitch.tcl]

# PORT BUDGETS ON THE BUILT TREE
# The SDC counts port delays from the mean register arrival, which exists only now.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)

# The flow times the scan paths in functional mode too, so that hold repair covers the chains.
unset_case_analysis [get_ports scan_en]

# CLOCK REPORT
estimate_parasitics -placement
report_clock_skew -setup
report_clock_latency -include_internal_latency

# REPAIR
# Restitched scan links can be long, so slew and load are repaired ahead of timing.
if {[info exists ::env(REPAIR_DESIGN_DONT_USE)]} {
  set large_buffers [get_lib_cells $::env(REPAIR_DESIGN_DONT_USE)]
  set_dont_use $large_buffers
}
repair_design_helper
if {[info exists large_buffers]} {
  unset_dont_use $large_buffers
}

# The platform bars every *xp* cell, its hold buffers too. Where HOLD_DELAY_CELLS names them, they
# serve this repair, since each gives more delay for its area than a BUFx2.
if {[info exists ::env(HOLD_DELAY_CELLS)]} {
  set delay_cells [get_lib_cells $::env(HOLD_DELAY_CELLS)]
  unset_dont_use $delay_cells
}
repair_timing_helper
if {[info exists delay_cells]} {
  set_dont_use $delay_cells
}
if {[info exists ::env(MACRO_EVACUATE)] && $::env(MACRO_EVACUATE)} {
  source [file join [file dirname [info script]] evacuate.tcl]
}
detailed_placement
global_connect
