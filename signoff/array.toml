# Sign-off of cgra_array: eight hardened tiles and the top's own logic
include = ["signoff/array.limits.toml", "signoff/array_bumps.toml"]
design = "design.json"
patience = 3

# The tile's views; -D tile_views=... names others, such as early ones.
# The layout judged is the flow's own (variant base); -D variant=... judges
# an ECO's.
[vars]
tile_views = "build/tile/views"
variant = "base"

[files]
synth = "build/array/results/asap7/array/base/1_2_yosys.v"
odb = "build/array/results/asap7/array/$variant/6_final.odb"
gds = "build/array/results/asap7/array/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/array_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/array_shift.sdc"]

# The tile, hardened by its own flow
[[macro]]
name = "cgra_tile"
lef = "$tile_views/cgra_tile.lef"
gds = "$tile_views/cgra_tile.gds"
lib = { slow = "$tile_views/cgra_tile_slow.lib", typical = "$tile_views/cgra_tile_typical.lib", fast = "$tile_views/cgra_tile_fast.lib" }

# Budgets that the specification leaves to the implementation. The reset comes
# from the chip's reset logic, no nearer than the DMA writer, so it gets the
# output stream's 500 ps. In shift the functional ports keep their functional
# budgets, since the outside delays do not scale with our period.
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.50]

[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]
load_ff = 6

# Scan of the top's own flip-flops is built by the flow on the placed netlist;
# the tiles' chains come finished in their views
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flip-flop of the top for a scan flip-flop before placement and stitches the top's chains after global placement; the RTL leaves the top's scan inputs open and ties its scan outputs low"

# In func the scan inputs carry nothing: scan_en is held at 0 by case
# analysis, so no flip-flop in a tile takes its SI, and the SDC declares
# paths from these ports false. They are timed against scan_clk in shift.
[[crossing]]
scheme = "static"
modes = ["func"]
from = ["scan_in"]
to = ["u_tile_r*c*.scan_in"]
reason = "scan inputs of the tiles' chains, read only in shift mode (scan_en = 0 in func, so no SI is captured); shift mode times them against scan_clk"
