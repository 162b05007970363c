# Before the flow's global route: the tiles' trunks trimmed on a first route

source $::env(ARRAY_FLOW)/clock.tcl
pin_access
array_clock_retrim
