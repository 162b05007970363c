# Before the flow's global route: the router's range and layer adjustments,
# repeaters on long output-port wires, then the tiles' trunks trimmed on a
# first route

# The router takes a layer between a tile's obstructions and the end of its
# range as blocked over the tile, so with the range ending at M7 no signal
# crossed a tile on M7, which the tile's abstract leaves free (make
# array-grt-shelf-probe). M8 joins the range at no capacity; the flow's
# range is set again after the route (flow/array/post_grt.tcl).
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(ARRAY_GRT_SHELF_LAYER)
set_global_routing_layer_adjustment $::env(ARRAY_GRT_SHELF_LAYER) 1.0
foreach {layer adjustment} $::env(ARRAY_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
source $::env(ARRAY_FLOW)/clock.tcl
source $::env(ARRAY_FLOW)/ports.tcl

# insert_buffer legalizes its buffer, which needs the detailed placer set up
detailed_placement
array_port_repeaters 60 BUFx4_ASAP7_75t_R

pin_access
array_clock_retrim
