# Aabenraa-CGRA tile: the hardened 2x2 PE partition, placed eight times in the array.
kind = "block"
kit = "asap7"
cells = 52000                    # ceiling: twice the planned 26,000 instances of one tile

[limits]
ir_drop_pct = 0.5                # tile share of 3% at 1.25x workload power (2.4% at 1x); the array has 1.9

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# core clock, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# shift clock on the same pin, scan shift mode
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# outline fixed at RTL freeze: 83.808 x 84.240 um
[[goal]]
figure = "die_area_um2"
min = 7059.9
max = 7060.1
