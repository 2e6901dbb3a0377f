# FANOUT
# Routed, the 110 loads of one dense reorder net came out at up to 331 ps of slew, half again over the
# global route's estimate, where nets of fewer loads kept within a tenth of it (clean_signoff_fifteenth).
# The repair at global routing splits nets above this fanout. The limit serves the flow's repair only,
# and the sign-off constraints set none.
set_max_fanout $::env(REPAIR_MAX_FANOUT) [current_design]
