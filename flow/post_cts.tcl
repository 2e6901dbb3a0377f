# PORT BUDGETS ON THE BUILT TREE
# The SDC counts port delays from the mean register arrival, which exists only now.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)

# The flow times the scan paths in functional mode too, so that hold repair covers the chains.
unset_case_analysis [get_ports scan_en]

# REPAIR
estimate_parasitics -placement
repair_timing_helper
detailed_placement
global_connect
