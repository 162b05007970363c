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
and the project's scripts on it; array figures from the flow at placement or
global route, since the array has no final database yet.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, `func` | 1.0 GHz at SS | tile setup slack +2.9 ps at SS, all corners met; array -0.6 ps at global route (flow estimate) | `array_final` |
| Hold, both modes, SS and FF | >= 0 | tile +8.6 ps (FF) in `func` and `shift`; array -21.9 ps at FF at global route (flow estimate, shift paths into SI pins) | `array_final` |
| Input pixels per cycle at II = 1 | >= 8 | 8.0 | bench `workload` |
| MACs per cycle at II = 1 | >= 32 | 32.0 (29 reach an output pixel) | bench `workload` |
| Tile static IR drop (workload) | <= 0.5% | 0.071% | `tile_signoff` |
| Array static IR drop | <= 1.9% | 0.83% VDD, 1.42% VSS at global route, estimated power, older tile | `array_placement` (earlier run) |
| Shift-mode IR drop | <= 2.4% in total | not measured | open |
| Core-clock skew over all registers | <= 100 ps | tile alone 40.6 ps at SS (`flat_sta.py skew`); array 85.4 ps at SS, 73.6 ps at FF at global route (flow's figure), flat script not yet run on it | `flat_timing`, `array_final` |
| SLVT share | <= 35% of cells | tile 30.60% (`make cell-mix-tile`) | `array_route` |
| Hold buffers | < 8% of cell area | tile 4.29% (2,398 buffers, `make cell-mix-tile`) | `array_route` |
| Scan chain balance | within 10% | 952 to 957 flops in all 37 chains | `array_placement` |
| Scan shift through every chain | passes | passes on the routed tile's netlist (`make scan-check-tile`); at the second array build's tree stage the 32 tile chains pass and the top's five read X at `scan_out`; the stitch is fixed in the third build, which has no final netlist yet | `array_route` |
| No control output unknown after reset | Icarus, four-state | passes (`make reset-check`) | |
| Tile starting utilization | 58% | 57.6% at the floorplan | `tile_routed` |
| Channels between tiles | <= 10 um | 9.936 and 8.640 um | `array_placement` |
| Placed instances per tile | about 26,000 | 25,709 at placement, 28,768 routed | `tile_routed` |
| Top's own instances | about 15,000 | 21,458 synthesized, 23,025 placed | `top_synthesis` |
| Tile placed WNS at SS | >= -50 ps | +25.7 ps | `tile_routed` |
| DRC and LVS, tile | clean | clean | `tile_signoff` |
| Coverage and mutants | 90% lines and branches; 85% and 70% of mutants | 100%, 100% | `tile_signoff` |

The figures come from the RTL of commit 6fb5f72, which later commits leave
unchanged. `CONTEXT_DEPTH` is 7, chosen from two trial placements to come nearest
26,000 placed cells per tile (`runs/tile_context_depth.rst`). The top's own
logic is 43% over its planned size, mainly from the entry delay lines and the
output ring that the 5x5 mapping and full-rate packing need; nothing was cut
or padded.

## Status

The design is not signed off. The tile is routed, and its whole `signoff
run` gives SIGNOFF PASS (27 checks passed, `runs/tile_signoff.rst`), with
power and IR drop judged for the functional workload only.
The array is placed on the routed tile with its own scan chains; its clock
tree, routing, GDS and whole sign-off run are not finished. Every open item
stands in `signoff/pending` with its figure.

The RTL is frozen at commit 0e0835c. The frozen tile is 83.808 x 84.240 um
(7,060 um2) and the array's bounding box 291.168 x 302.400 um (88,049 um2,
79,342 um2 without the notch), derived in the specification's Floorplan
section. Coverage is part of the test command from freeze on.

The tile, rebuilt from an empty build folder, passes its whole sign-off run
again with the same figures, and flat timing of the tile alone by the
project's script equals its sign-off slack in both modes at all three
corners (`runs/flat_timing.rst`). The array was built a third time from
global placement with the scan stitch fix (`runs/array_final.rst`). After
the flow's global route its strip and tile trunks are balanced again on the
router's wires, which brought the flat core-clock skew at global route from
102.8 ps (160.5 ps in the earlier build) to 85.4 ps at SS, against 100 ps,
and setup WNS to -0.6 ps, and left
hold misses of up to 21.9 ps on shift paths in the strip for the ECO stage.
Its detailed route had 140 violations after eleven iterations (about 3 h 5
min at 14 threads) and was stopped, so the array still has no final
database, GDS or sign-off run. Not yet run or not yet met: the array's final
stage, GDS and whole sign-off run in both modes, flat timing and flat skew
of the array, the scan shift simulation on its final netlist, and its shift
power and IR drop.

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
| `make tile-abstract` | Tile from RTL to GDS and its views for the array (LEF, Liberty per corner, netlist, SPEF) |
| `make array-place`, `array-cts`, `array-route`, `array-final` | Array stages on the tile's views |
| `make model-test` | The reference model's own tests and a check that the vectors are current |
| `make signoff` | Every level from a clean checkout to GDS, then a whole `signoff run` at each level |

Results go to `build/`, which is never committed. The vectors in
`tests/cases` are generated by `tests/gen_cases.py` from the programs beside
them and are committed with their generator.
