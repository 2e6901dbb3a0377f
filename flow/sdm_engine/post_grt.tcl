# REPAIR ON GLOBAL ROUTES
# The flow's own repair after global routing is skipped, because its legalization would drag the
# buffers that land over a tile for up to 100 um. The same two repairs run here, each followed by
# moving those buffers off the tiles before legalization.
set evacuate [file join [file dirname [info script]] .. evacuate.tcl]
set_propagated_clock [all_clocks]

# Slew and load are repaired on placement parasitics. On global routes every inserted buffer routed
# its net again, about an hour for the engine's 44,000 drivers. The second round repairs the long
# segments that moving buffers off the tiles leaves behind.
estimate_parasitics -placement
repair_design_helper
source $evacuate
estimate_parasitics -placement
repair_design_helper
source $evacuate
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

# Setup only: on global routes the hold repair inserted about 500 buffers in 15 minutes without
# moving its worst endpoint (-3.9 ps at a station), so hold stays as the tree stage repaired it.
estimate_parasitics -global_routing
repair_timing_helper -setup
source $evacuate
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators

source [file join [file dirname [info script]] .. supply_connect.tcl]
