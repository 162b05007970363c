# Before the flow's global route: the router's layer adjustments, repeaters
# on long output-port wires, then the tiles' trunks trimmed on a first route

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
