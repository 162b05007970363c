# After the tree: a buffer behind the clk port, clock gates and tile trunks
# balanced against the strip, then the shared timing repair

source $::env(ARRAY_FLOW)/clock.tcl

# The clk port met the two clock muxes with no buffer between (sign-off's
# port_buffers item failed on it; runs: array_final). A root-sized buffer
# beside the pin takes every load of the port's net. It comes before the
# balance below, so it delays the strip and the tiles alike.
set clock_port [[ord::get_db_block] findBTerm clk]
set clock_box [$clock_port getBBox]
set clock_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2.0 / [array_dbu]}]
set clock_y [expr {[$clock_box yMax] / double([array_dbu]) + 1.0}]
insert_buffer -buffer_cell $::array_root_cell -net [get_nets [[$clock_port getNet] getName]] \
    -location [array_row_near $clock_x $clock_y] -buffer_name clock_port_buffer -net_name clock_port_buffer_net
puts "clock: clk port buffered by $::array_root_cell at ([format %.2f $clock_x], [format %.2f $clock_y]) um"

array_clock_channels
array_clock_gate_loads
array_clock_leaf_split
array_clock_balance
array_clock_trunks
foreach tile {u_tile_r0c1 u_tile_r2c0} { array_clock_trace $tile/clk }

# The kit's delay cells may repair hold in the array. The platform bars every
# *xp* cell, and with buffers alone the last build put 447 hold buffers into
# one 20 x 10 um patch at the input stream's pins (runs: array_final).
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_*}]
puts "hold: [llength [get_lib_cells {HB*xp67_ASAP7_75t_*}]] delay cells freed for repair"

source $::env(FLOW_COMMON)/post_cts.tcl
array_clock_skew
