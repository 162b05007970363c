# Before the flow's global route: the router's layer adjustments, then the
# tiles' trunks trimmed on a first route

foreach {layer adjustment} $::env(ARRAY_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
source $::env(ARRAY_FLOW)/clock.tcl
pin_access
array_clock_retrim
