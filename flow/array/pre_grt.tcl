# Before the flow's global route: the router's range and layer adjustments,
# repeaters on long output-port wires, then the tiles' trunks trimmed on a
# first route

# The router takes a layer between a tile's obstructions and the end of its
# range as blocked over the tile, so with the range ending at M7 no signal
# crossed a tile on M7, which the tile's abstract leaves free (make
# array-grt-shelf-probe). M8 joins the range at no capacity; the flow's
# range is set again after the route (flow/array/post_grt.tcl).
# The tree builder puts a wide-spacing rule on the root net of every gated
# clock, 628 of them with the output unit's 128-result FIFO. Over the FIFO
# the router kept 40 overflowed gcells through 30 extra iterations and then
# dropped the rule net by net, five minutes per net; without the rules it
# left no overflow after 15 (runs: array_rate). The rules go.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
}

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
