# Aabenraa-CGRA array: the top level, with eight tiles and the south strip.
kind = "block"
kit = "asap7"
cells = 30000                    # ceiling: twice the planned 15,000 instances of the top's own logic

[limits]
ir_drop_pct = 1.9                # array share of 3% at 1.25x workload power (2.4% at 1x); the tile has 0.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# core clock, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# shift clock from the test controller, scan shift mode
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# every port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

# input stream from the adjacent line buffers, both directions
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# output stream to the DMA writer, both directions
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]
load_ff = 6

# scan pins from the test controller
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# throughput at an initiation interval of one
[[goal]]
figure = "bench_pixels_per_cycle"
min = 8.0

[[goal]]
figure = "bench_macs_per_cycle"
min = 32.0

# outline fixed at RTL freeze: bounding box 291.168 x 302.400 um
[[goal]]
figure = "die_area_um2"
min = 88049.1
max = 88049.3
