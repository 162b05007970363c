# At global route: the strip's tree and the tiles' clocks balanced again on
# the router's wires, then hold repaired on them when ARRAY_GRT_HOLD_REPAIR
# is 1, then the shared figures and the array's path groups with the
# router's parasitics.
#
# With the abstract that blocked M1 to M6 over the tiles, hold repair there,
# with the incremental route after it, had not ended after 25 minutes in two
# runs (the router stayed in its maze stage), and the hold misses that the
# clock edits made were left to the ECO stage after detailed routing.

source $::env(ARRAY_FLOW)/clock.tcl
source $::env(ARRAY_FLOW)/grt_hold.tcl
array_clock_regrt
estimate_parasitics -global_routing
if {[env_var_equals ARRAY_GRT_HOLD_REPAIR 1]} {
    array_grt_hold_repair
}

source $::env(FLOW_COMMON)/post_grt.tcl
array_clock_skew
set ::env(PATHS_STAGE) 5_1_grt
source $::env(ARRAY_FLOW)/paths.tcl

# The flow's range again for the detailed router, which reads it from the
# database, and no guide above it
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set top_level [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set outside 0
foreach net [[ord::get_db_block] getNets] {
    foreach guide [$net getGuides] {
        if {[[$guide getLayer] getRoutingLevel] > $top_level} { incr outside }
    }
}
if {$outside} { utl::error FLW 941 "global route: $outside guides above $::env(MAX_ROUTING_LAYER)" }
