# Power and IR drop of cgra_array in continuous shift of random data
include = "signoff/array.toml"

# The shift run clocks every chain from scan_clk at 5 ns with clk stopped.
# The window is the shift alone, without the case played after it.
[power]
mode = "shift"
workload = "test=shift"
from_ns = "shift_start_ns"
to_ns = "shift_end_ns"

# Each tile copy would otherwise count with the tile's functional run. This is
# power_mw of the tile's shift run (signoff/tile_shift.toml), to be copied
# again whenever that run changes.
macro_mw.cgra_tile = 6.744
