# Sign-off of cgra_tile, the hardened 2x2 PE partition
include = "signoff/tile.limits.toml"
design = "designs/tile.json"

# The tile flow's work folder; -D tile_work=... names another run
[vars]
tile_work = "build/tile"

[files]
synth = "$tile_work/results/asap7/tile/base/1_2_yosys.v"
odb = "$tile_work/results/asap7/tile/base/6_final.odb"
gds = "$tile_work/results/asap7/tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tile_shift.sdc"]

# Port budgets of the tile, from the array's hop and strip budgets
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "mesh_*_in*"
modes = ["func"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = "mesh_*_out*"
modes = ["func"]
output_ns = [0.0, 0.75]

[[timing.port]]
name = "ctrl_in*"
modes = ["func"]
input_ns = [0.0, 0.39]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.39]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.39]

# Scan pins carry nothing in func, half the cycle each way
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.5]

# Shift: scan pins from the test controller, and the functional ports at half
# the shift period, since scan_en masks every D pin
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "mesh_*_in*"
modes = ["shift"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = "mesh_*_out*"
modes = ["shift"]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "ctrl_in*"
modes = ["shift"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 2.5]

# Scan flip-flops and chains are built by the flow on the placed netlist
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flip-flop for a scan flip-flop before placement and stitches the chains after global placement; the RTL leaves scan_in open and ties scan_out low"

# Power and IR drop are judged in the first mode (func) on the top's 5x5
# convolution run, in which this copy works. Both are the tool's defaults and
# are left unset, because signoff/tile_shift.toml includes this file and sets
# its own mode and run, and an included key cannot be set again.

# Tile bench: random traffic at the tile's own ports, checked every cycle against the model
[[extra_bench]]
top = "cgra_tile_tb"
files = ["tb/cgra_tile_tb.sv"]
plusargs = ["+test=random"]

# The valid bits of incoming links are read only by the array's exits, which
# take them from the west and south links of the edge tiles; no PE reads them
[[allow]]
what = "unread_input"
names = ["mesh_n_in[16]", "mesh_n_in[50]", "mesh_e_in[16]", "mesh_e_in[50]", "mesh_s_in[16]", "mesh_s_in[50]", "mesh_w_in[16]", "mesh_w_in[50]", "mesh_n_in[33]", "mesh_n_in[67]", "mesh_e_in[33]", "mesh_e_in[67]", "mesh_s_in[33]", "mesh_s_in[67]", "mesh_w_in[33]", "mesh_w_in[67]"]
reason = "link valid bits are for the array's exits only; operand and addend selects use the data fields, as the specification's operation-valid section states"
