# After the tree: clock gates and tile trunks balanced against the strip,
# then the shared timing repair

source $::env(ARRAY_FLOW)/clock.tcl
array_clock_balance
array_clock_trunks
foreach tile {u_tile_r0c1 u_tile_r2c0} { array_clock_trace $tile/clk }
source $::env(FLOW_COMMON)/post_cts.tcl
array_clock_skew
