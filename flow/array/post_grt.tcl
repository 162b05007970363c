# At global route: the strip's tree and the tiles' clocks balanced again on
# the router's wires, then the shared figures and the array's path groups
# with the router's parasitics.
#
# Timing is not repaired again after those edits. Hold repair there, with
# the incremental route after it, had not ended after 25 minutes in two
# runs (the router stayed in its maze stage), so the hold misses that the
# clock edits make are left to the ECO stage after detailed routing.

source $::env(ARRAY_FLOW)/clock.tcl
array_clock_regrt
estimate_parasitics -global_routing

source $::env(FLOW_COMMON)/post_grt.tcl
array_clock_skew
set ::env(PATHS_STAGE) 5_1_grt
source $::env(ARRAY_FLOW)/paths.tcl
