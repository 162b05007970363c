# Power and IR drop of cgra_tile in continuous shift of random data
include = "signoff/tile.toml"

# The top's shift run, in which scan_clk reaches this copy's clock pin at
# 5 ns. The window is the shift alone, without the case played after it.
[power]
mode = "shift"
workload = "test=shift"
from_ns = "shift_start_ns"
to_ns = "shift_end_ns"
