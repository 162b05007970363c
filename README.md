# Aabenraa-CGRA

Aabenraa-CGRA is a loop-pipelined reconfigurable array for an imaging DSP,
in ASAP7 at 1.0 GHz. It has 32 processing elements on a 6x6 mesh without its
northeast 2x2 corner, each with a 16-bit ALU, a 16x16 multiplier with a
32-bit accumulator, an 8-entry register file and a context store of
`CONTEXT_DEPTH` = 7 words. A 2x2-PE tile (`cgra_tile`) is hardened once and
placed eight times in an L-shaped array (`cgra_array`), whose own logic
(stream input, configuration decoder, loop controller, stream output, clock
muxes and reset pipeline) sits in a strip along the south edge. Pixels and
configuration arrive on one 128-bit AXI4-Stream and results leave on
another. Scan shifts on staggered edges: the top and four tiles on the rising
edge of `scan_clk`, the other four tiles on the falling edge.

![Placed array](runs/pictures/array_place.png)

The specification, the interface, the review table and the reference
workload's mapping are in `doc/`. The run records are in `runs/`.

## Targets and results

Figures are from the runs named in the last column, whose records are in
`runs/`. Tile figures come from the whole sign-off runs of the routed tile
and the project's scripts on it; array figures from the whole
sign-off run of the routed array after four ECO rounds and the grid ECO, and
the project's scripts on its final netlist (`array_eco4`), where older
runs are not named.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, `func` | 1.0 GHz at SS | tile setup slack +3.8 ps at SS, all corners met; array +21.2 ps at SS in sign-off, all corners met; flat timing +16.9 ps at SS (port m_axis_tready into the strip; strip into tiles +40.3 ps, +4.2 ps before the fourth ECO round); -84.2 ps after the first ECO round, -23.5 ps before it | `tile_signoff`, `array_eco4`, `array_eco_grid`, `array_eco` |
| Hold, both modes, SS and FF | >= 0 | tile +7.6 ps (FF) in `func` and `shift`; array +12.0 ps at FF in both modes (sign-off), flat +2.2 ps at FF in `func` (tile into strip; -0.3 ps after the first ECO round) | `tile_signoff`, `array_eco4` |
| Input pixels per cycle at II = 1 | >= 8 | 8.0 | bench `workload` |
| MACs per cycle at II = 1 | >= 32 | 32.0 (29 reach an output pixel) | bench `workload` |
| Tile static IR drop (workload) | <= 0.5% | 0.071% | `tile_signoff` |
| Array static IR drop | <= 1.9% | VSS 1.40%, VDD 0.99% with the workload, after the grid ECO doubled the M8 and M9 straps (VSS 2.40% before, at the strip's west end) | `array_eco4`, `array_eco_grid` |
| Shift-mode IR drop | <= 2.4% in total | array worst 1.12% VSS, 0.98% VDD (62.91 mW; 1.68% before the grid ECO); tile 0.024% | `array_eco4`, `array_eco_grid`, `shift_power` |
| Core-clock skew over all registers | <= 100 ps | flat 84.9 ps at SS, 69.4 ps at FF, 72.5 ps at TT (`make clock-skew`), after the first ECO round's pad before the strip's tree; 118.8 ps at SS before it; tile alone 40.6 ps at SS | `array_eco4`, `array_signoff_channels`, `flat_timing` |
| SLVT share | <= 35% of cells | tile 30.60%, array's own cells 21.55% (`make cell-mix-tile`, `cell-mix-array`) | `array_route`, `array_eco4` |
| Hold buffers | < 8% of cell area | tile 4.29% (2,398 buffers), array's own cells 2.31% (1,026) | `array_route`, `array_eco4` |
| Scan chain balance | within 10% | 952 to 957 flops in all 37 chains | `array_placement`; no record of the signed layout (`array_eco4`) gives them |
| Scan shift through every chain | passes | passes on the routed tile's netlist (`make scan-check-tile`) and on the routed array's, all 37 chains (`make scan-check-array`) | `array_route`, `array_eco4` |
| No control output unknown after reset | Icarus, four-state | passes (`make reset-check`) | |
| Tile starting utilization | 58% | 57.6% at the floorplan | `tile_routed` |
| Channels between tiles | <= 10 um | 9.936 and 8.640 um | `array_placement`; no record of the signed layout (`array_eco4`) gives them |
| Placed instances per tile | about 26,000 | 25,709 at placement, 28,768 routed | `tile_routed` |
| Top's own instances | about 15,000 | 21,458 synthesized, 23,025 placed | `top_synthesis` |
| Tile placed WNS at SS | >= -50 ps | +25.7 ps | `tile_routed` |
| DRC and LVS, tile | clean | clean | `tile_signoff` |
| DRC and LVS, array | clean | clean: LVS clean, drc passes and no router-rule violation (1 after the second and third ECO rounds, 14 with 4 LVS shorts before the ECO rounds) | `array_eco4`, `array_eco_grid` |
| Coverage and mutants | 90% lines and branches; 85% and 70% of mutants | 100%, 100% | `tile_signoff` |

The figures come from the RTL of commit 6fb5f72, which later commits leave
unchanged. `CONTEXT_DEPTH` is 7, chosen from two trial placements to come nearest
26,000 placed cells per tile (`runs/tile_context_depth.rst`). The top's own
logic is 43% over its planned size, mainly from the entry delay lines and the
output ring that the 5x5 mapping and full-rate packing need; nothing was cut
or padded.

## Status

Both levels are signed off: the whole `signoff run` of each gives SIGNOFF
PASS, the tile's with 27 checks passed (`runs/tile_signoff.rst`, power and
IR drop judged for the functional workload only) and the array's with 29,
and 30 in a second run whose record check found every figure equal to
`runs/signoff.csv` (`runs/array_eco4.rst`); `signoff/pending` is empty. On the array's
final netlist, flat timing passes setup (+16.9 ps at SS) and hold (+2.2 ps
at FF) in both modes at every corner with no pin over the slew limit, flat
core-clock skew passes (84.9 ps at SS), and scan shift and the cell mix
pass; continuous shift's power and IR drop pass at both levels.

The array's signed layout is the fourth ECO round's (`runs/array_eco4.rst`,
`make array-grid-parasitics array-eco4`) on the grid ECO's layout
(`runs/array_eco_grid.rst`), which followed two rounds of the ECO stage
(`runs/array_eco.rst` and the same record) on the routed layout of
`runs/array_signoff_channels.rst` (tiles' M6 open to the top, a 28.08 um
strip, placement density 0.65, the top's clock branches to the channels).
The first round put one more pad before the strip's clock tree, repaired
slew, setup and hold, and rerouted the base route's leftover violations.
The second, timed on sign-off's extraction of the first round's layout,
swapped to SLVT the slew-repair buffer on the reset fan-out that had cost
the first round 84 ps of setup, among 13 resized cells, and added 141 hold
buffers at a 12 ps margin. The grid ECO added a twin to each M8 and M9
strap, which took the strip's VSS drop from 2.40% to 1.41% without touching
a signal net. That layout's whole run ended SIGNOFF OPEN: 1 route violation
at u_tile_r0c0's west edge and slew over 320 ps on 45 pins at SS (worst
417.3 ps), on nets from the strip or a channel to the tiles that ran round
the tiles up the channels on M3 and M5, 170 to 225 um where the straight
way is about 95 um.

The flow's global router takes M7 as blocked over a tile when its range
ends at M7, since M7 then lies between the tile's M6 obstruction and the
range's end; the tile's abstract leaves M7 free (`make
array-grt-shelf-probe`). The fourth round removed the wires of the 120 nets
with a load over 90% of the slew limit and routed them again with M8 in the
global router's range at no capacity, and with M3 and M5 closed in the
channels: they now cross the tiles on M7 (wire1116/A from 417.3 to 36.8 ps),
setup at SS went from +18.9 to +21.2 ps, the route left no violation, and
the router's wire length fell from 373,923 to 364,934 um.

A third ECO round on the grid ECO's layout (`runs/array_eco3.rst`, `make
array-eco3`) had put 112 repeaters on those nets instead, each in the free
row site nearest the middle of the net's own route
(flow/common/slew_repeaters.tcl). It left 19 slew pins, raised the worst
to 675.2 ps, since the reroute laid several split halves along longer ways
than the whole nets had taken, and its layout missed flat setup by 13.4 ps
at SS; it was set aside.

The tile's views carry no slew limit on their inputs, so flat timing with
every tile's netlist is the reference on paths into the tiles; both array
SDCs set a 320 ps limit on every pin, and flat timing checks max slew on
every pin of the flat design.

The RTL is frozen at commit 0e0835c. The frozen tile is 83.808 x 84.240 um
(7,060 um2). The array's bounding box at freeze was 291.168 x 302.400 um
(88,049 um2, 79,342 um2 without the notch); with the taller strip it is
291.168 x 306.720 um (89,307 um2, 80,600 um2 without the notch), derived in
the specification's Floorplan section. Coverage is part of the test command
from freeze on.

The tile, rebuilt from an empty build folder, passes its whole sign-off run
again (twice, on two machines), and flat timing of the rebuilt tile alone
by the project's script equals that build's sign-off slack in both modes at
all three corners (`runs/flat_timing.rst`).

## Building and testing

The project needs the machine's EDA tools where they are installed: Yosys
(with `read_slang`), OpenROAD and OpenROAD-flow-scripts with the ASAP7
platform (`$FLOW_HOME`), OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3
with NumPy, and `signoff`, the project's sign-off command. `signoff` judges
every check of the design; the project writes no copy or wrapper of it.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs, at both levels, `signoff run --only lock,design,bench,coverage,mutants`
(the top-level testbench in Verilator with its coverage and mutants), the tile's flow
from synthesis through global placement with the constraint, supply,
floorplan and scan checks, and `signoff run --early` on the placed tile and
on the synthesized array. It takes about 20 minutes on 8 cores.

Other targets:

| Target | What it does |
|---|---|
| `make tile-abstract` | Tile from RTL to GDS and its views for the array (LEF, Liberty per corner, netlist, SPEF), each view checked for the tile's ports (scripts/check_views.py) |
| `make array-place`, `array-cts`, `array-route`, `array-final` | Array stages on the tile's views |
| `make array-abstract` | The signed layout's views for the chip in `build/array/views`: LEF abstract, a Liberty for each of the slow, typical and fast corners, each written in an OpenROAD session of its own with the functional SDC, and the netlist, SPEF, GDS and SDC; then a check that every file is there and that the LEF and each Liberty have the cell `cgra_array` with every port of the final netlist |
| `make scan-table-check`, `scan-table` | The scan chain table for the test controller, regenerated from the tile's and the top's chain files into `build/checks`: the check fails when `doc/scan_chains.rst` differs from it, and `scan-table` writes it over that file once a new layout is signed |
| `make model-test` | The reference model's own tests and a check that the vectors are current |
| `make signoff` | Every level from a clean checkout to GDS (the array through two ECO rounds, the grid ECO and the fourth ECO round) and the array's views (`array-abstract`), a whole `signoff run` at each level, then shift power and IR, the reset simulation, both floorplan checks, scan shift and cell mix at both levels, the chain table's comparison (`scan-table-check`), flat skew and flat timing; every part runs and the target fails if any did |
| `make array-base-parasitics` | Sign-off's extraction of the flow's final array (flow variant `base`), which the ECO stage times with |
| `make array-eco` | ECO stage on the array's final database, in the flow variant `eco` (flow/common/eco.tcl): one more pad before the strip's clock tree, slew repair, setup and hold repair, the route's leftover violations rerouted with their cells padded, an incremental global and detailed route, then the final stage, GDS and pictures |
| `make array-eco-parasitics`, `array-eco2` | Sign-off's extraction of the first round's layout, and a second round of the same stage on it (flow variant `eco2`: no clock pad, hold margin 12 ps, setup margin 10 ps) |
| `make array-grid-eco` | Grid ECO on the second round's routed database, in the flow variant `eco_grid` (flow/array/grid_eco.tcl): a twin of each M8 and M9 strap with the grid's own V7 and V8 arrays, no signal net touched, then the final stage, GDS and pictures |
| `make array-grid-parasitics`, `array-eco4` | Sign-off's extraction of the grid ECO's layout, and a fourth round of the ECO stage on it (flow variant `eco4`): the nets over 90% of the slew limit lose their wires and are routed again with M8 in the global router's range at no capacity (ECO_REROUTE_SLEW, ECO_GRT_SHELF_LAYER, ECO_GRT_REGIONS in flow/common/eco.mk), M2 and M3 blocked beside u_tile_r0c0's west edge for its route alone. Sign-off (`signoff/array.toml`; `-D variant=base`, `eco`, `eco2`, `eco_grid` or `eco3` for the layouts before it) and the project's checks judge this layout |
| `make array-grt-shelf-probe` | Two of those nets routed alone by the global router on the grid ECO's layout, with the flow's range and with M8 at no capacity in it, their guides printed by layer (flow/array/grt_shelf_probe.tcl); a probe that prints figures and judges nothing |
| `make array-eco3` | A third round of the ECO stage on the grid ECO's layout (flow variant `eco3`): repeaters along the routes of the nets over 90% of the slew limit (flow/common/slew_repeaters.tcl). Not signed and not part of `make signoff`: its layout misses flat setup (`runs/array_eco3.rst`) |
| `make array-vt-eco` | Vt-flavour ECO on the array's final database with sign-off's parasitics, no rerouting, in the flow variant `vt`; not usable yet: it stops on its own check (`runs/array_signoff_channels.rst`) |

On this machine (15 cores) the tile took 1 h 24 min from RTL to its views
at 14 threads, the array 30 minutes from synthesis through the clock tree
and 32 minutes for global route (`runs/array_open_m6.rst`); the array's
detailed route 2 h 29 min at 13 threads with the clock branches to the
channels (`runs/array_signoff_channels.rst`; 3 h 53 min without them in
`runs/array_signoff_m6.rst`, 3 h 25 min and about 4 h 35 min at 14 threads
in the two earlier builds), its
final stage 10 minutes, the ECO stage 2 h 31 min at 13 threads (2 h 15
min of it the incremental detailed route, `runs/array_eco.rst`), its
second round 2 h 39 min at 12 threads and the grid ECO 5 minutes
(`runs/array_eco_grid.rst`), the third round 2 h 16 min at 12 threads
(`runs/array_eco3.rst`), the fourth 2 h 12 min at 12 threads (2 h 4 min
of it the incremental detailed route, `runs/array_eco4.rst`), and a whole
sign-off run of the array 36 minutes at `-j 10` (51 to 58 minutes at `-j 8`
beside the flat checks).

Results go to `build/`, which is never committed. The vectors in
`tests/cases` are generated by `tests/gen_cases.py` from the programs beside
them and are committed with their generator.
