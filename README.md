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

![Routed array](runs/pictures/array_margins.png)

The specification, the interface, the review table and the reference
workload's mapping are in `doc/`. The run records are in `runs/`.

## Targets and results

Tile figures come from the whole sign-off run of the tile rebuilt in its
frozen outline and the project's scripts on it. Array figures come from the
whole sign-off run of the array laid out on the current RTL in its frozen
outline with rows in the side margins, before any ECO (`array_margins`),
which fails; each row names the run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Outline fixed at RTL freeze | tile 83.808 x 84.240 um; array's bounding box 291.168 x 302.400 um | tile 83.808 x 84.240 um (7,060 um2); array 291.168 x 302.400 um (88,049 um2); sign-off's die-area goals pass at both levels | `tile_signoff`, `array_margins` |
| Clock, `func` | 1.0 GHz at SS | tile setup slack +2.9 ps at SS in sign-off, all corners met; array -15.2 ps at SS on 1 endpoint (`read_row[0]` to `m_axis_tdata[15]` in the output unit), not met; +142.5 ps at TT, +212.2 ps at FF | `tile_signoff`, `array_margins` |
| Hold, both modes, SS and FF | >= 0 | tile +8.6 ps at FF in `func` and `shift`; array -1.0 ps at FF in `shift` on 1 endpoint (`scan_in[13]` to `u_tile_r1c0/scan_in[1]`), not met; +4.1 ps at FF in `func` | `tile_signoff`, `array_margins` |
| Input pixels per cycle at II = 1 | >= 8 | 8.0 | bench `workload` |
| MACs per cycle at II = 1 | >= 32 | 32.0 (29 reach an output pixel) | bench `workload` |
| One iteration per II while an iteration's results fit the port | II = 1 to 7 | met at II = 2, 3, 4 and 7 with all twelve exits writing once per iteration, at II = 1 with eight of twelve writing, and with several writes per exit and iteration: 24 results at II = 3 (two slot patterns), 36 at II = 5, 48 at II = 6 and 7, 56 at II = 7 | bench `rate` |
| Tile static IR drop (workload) | <= 0.5% | 0.079% | `tile_signoff` |
| Array static IR drop | <= 1.9% | VDD 0.98%, VSS 1.25%, with the flow's twin M8 and M9 straps | `array_margins` |
| Shift-mode IR drop | <= 2.4% in total | tile 0.024%; array VDD 1.02%, VSS 1.13% at 65.7 mW (`make signoff-shift-power`'s array run) | `shift_power`, `array_margins` |
| Core-clock skew over all registers | <= 100 ps | array 102.5 ps at SS, not met by 2.5 ps, from an output-stream register in the strip (585.3 ps) to a register of `u_tile_r1c0` (687.8 ps); 93.1 ps at FF and 95.0 ps at TT (`make clock-skew`); tile alone 40.6 ps at SS | `array_margins`, `tile_signoff` |
| SLVT share | <= 35% of cells | tile 30.60%, array's own cells 19.39% (`make cell-mix-tile`, `cell-mix-array`) | `tile_signoff`, `array_margins` |
| Hold buffers | < 8% of cell area | tile 4.29% (2,398 buffers); array's own cells 3.13% (1,622) | `tile_signoff`, `array_margins` |
| Scan chain balance | within 10% | 952 or 953 flops in the tiles' 32 chains, 1,006 or 1,007 in the top's six (5.8% apart) | `array_margins` (`doc/scan_chains.rst`) |
| Scan shift through every chain | passes | passes on the routed tile's netlist (`make scan-check-tile`) and on the routed array's, all 38 chains (`make scan-check-array`) | `tile_signoff`, `array_margins` |
| No control output unknown after reset | Icarus, four-state | passes (`make reset-check`) on the current RTL | |
| Tile starting utilization | 58% | 57.6% at the floorplan | `tile_signoff` |
| Channels between tiles | <= 10 um | 9.936 and 8.640 um | `array_margins` (`make array-check-floorplan`) |
| Placed instances per tile | about 26,000 | 25,709 at placement, 28,768 routed | `tile_routed` |
| Top's own instances | about 15,000 | 26,284 synthesized, 28,546 placed, 32,798 routed (without taps and fill) | `array_margins` |
| Tile placed WNS at SS | >= -50 ps | +25.7 ps | `tile_routed` |
| DRC and LVS, tile | clean | clean | `tile_signoff` |
| DRC and LVS, array | clean | clean: no router violation; sign-off's LVS (traced metal and vias to the cells' pins, since the kit has no LVS deck) finds no short or open; no judged DRC marker in the 186 of 930 windows that the deck ran | `array_margins` |
| Coverage and mutants | 90% lines and branches; 85% and 70% of mutants | tile 100% and 100%; array 99.3% of lines, 99.2% of branches, 100% of mutants | CI |

The tile's figures come from the RTL of commit 6fb5f72, which later commits
leave unchanged in function, and the array's from the RTL of commit f7fbea6.
`CONTEXT_DEPTH` is 7, chosen from two trial placements to come nearest
26,000 placed cells per tile (`runs/tile_context_depth.rst`). The top's own
logic is about 75% over its planned size, mainly from the entry delay lines
and the output FIFO that the 5x5 mapping and full-rate packing need;
nothing was cut or padded.

## Status

The tile is signed off: rebuilt from RTL in its frozen outline, its whole
`signoff run` gives SIGNOFF PASS with 27 checks passed, and with 28 in
later runs after the strip's RTL changed, the last on the current RTL,
whose record check found every figure equal to `runs/signoff.csv`
(`runs/tile_signoff.rst`).

The array is not signed off at the current RTL. Four faults in the strip's
RTL were mended after freeze, each with a bench test that failed before the
mend: an operation at or past the configured stage count was executed, a
loop packet's first beat took effect before its good last beat, a start
packet after a packet that lost its `tlast` was swallowed by the discard,
and the output unit reserved credit for exits that never write. A fifth
change doubled the output unit's FIFO to 128 results, since with exits
writing several times per iteration the 64-result FIFO missed one iteration
per II (the bench's `rate` run failed 4 of its 11 programs before it). The
top then has 6,039 flip-flops in six chains.

The array is laid out on this RTL in the outline fixed at RTL freeze
(`runs/array_margins.rst`). The strip alone was too small for the top's
grown logic: laid out with cells only in the strip and the channels
(`runs/array_rate.rst`), it was 75% full after the clock tree, the global
placer never converged, and the detailed route left 3,134 violations. The
flow now keeps the rows in the west and east margins beside the tiles
(2,893 um2 more), where the input stream's entry lines sit beside the west
column's entry pins and the output unit spreads up the east margin, and
places at a density of 0.60. The strip is then 61% full after global
route, and the detailed route leaves no violation (32 minutes for the
stage at 14 threads, 39 at 10 threads beside other runs).
The clock step after the tree builder moves a clock gate's first buffer
beside the gate and splits leaves whose registers span over 40 um, since
the output FIFO's lanes in the east margin had left long gate and leaf
wires, and the grid leaves out two V7 arrays thinner than a cut that had
broken V7.AUX.1.

Its whole sign-off run, before any ECO, ends SIGNOFF FAIL with 23 checks
passed. Routing (no router violation), LVS, DRC in the windows run, IR drop
(VDD 0.98%, VSS 1.25%), power (66.6 mW), the grid, the die-area goals,
`levels` and every function check pass; the three FAILs are only the
pending rows for routing, LVS and DRC, which nothing fails under any more.
Open are: setup -15.2 ps at SS on one endpoint in the output unit, hold
-1.0 ps at FF in `shift` on one port-to-tile scan path, 26 pins over the
slew limit at SS (worst 355.7 ps) and 3 at TT and FF, and clock slew of
83.3 ps at TT on 10 registers of the output FIFO (limit 60 ps), where a
lane cell's registers lie partly in the strip and partly up the east
margin. These are small enough for an ECO round on the routed database
(`make array-eco`, whose global route now uses the flow's layer
adjustments and M8 shelf), except the clock slew, which the ECO has no
step for; no ECO round was run on this layout. `signoff/pending` holds a
row for each miss.

The project's own checks on this layout: scan shift through all 38 chains,
the cell mix, the chain table, the floorplan check, the array's views
(`make array-abstract`) and shift power and IR pass. Flat skew fails at SS
by 2.5 ps (102.5 ps; 93.1 ps at FF and 95.0 ps at TT pass), and flat timing
fails with setup -19.2 ps at SS from `m_axis_tready` into the output unit's
credit counter and the same slew pins as sign-off.

That last signed layout (commit e9941dd, RTL of commit 0e0835c) had a
taller strip (291.168 x 306.720 um) and reached sign-off through four ECO
rounds and a grid ECO on the flow's route (`runs/array_eco4.rst` and the
records before it). The global router's range now takes M8 at no capacity
in the flow itself, because with the range ending at M7 the router took M7
as blocked over the tiles and sent the top's long nets round them up the
channels (`make array-grt-shelf-probe`). The ECO rounds' targets stay in
flow/common/eco.mk and run at commit e9941dd; `make signoff` no longer runs
them.

The tile's views carry no slew limit on their inputs, so flat timing with
every tile's netlist is the reference on paths into the tiles; both array
SDCs set a 320 ps limit on every pin, and flat timing checks max slew on
every pin of the flat design.

The RTL was frozen at commit 0e0835c and changed after it only for the four
faults and the output FIFO above. The frozen tile is 83.808 x 84.240 um (7,060 um2) and the
array's bounding box 291.168 x 302.400 um (88,049 um2, 79,342 um2 without
the notch), derived in the specification's Floorplan section; both
floorplan checks fail on any other die. Coverage is part of the test
command from freeze on.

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
| `make signoff` | Every level from a clean checkout to GDS by the flow alone and the array's views (`array-abstract`), a whole `signoff run` at each level, then shift power and IR, the reset simulation, both floorplan checks, scan shift and cell mix at both levels, the chain table's comparison (`scan-table-check`), flat skew and flat timing; every part runs and the target fails if any did |
| `make array-base-parasitics`, `array-eco` | Sign-off's extraction of the flow's final array, and an ECO round on it in the flow variant `eco` (flow/common/eco.mk, flow/common/eco.tcl): clock gates' far first buffers moved beside the gate, thin grid vias removed, slew, setup and hold repair, and an incremental route with the flow's router settings. Not yet run to the end on the current layout |
| `make array-eco-parasitics`, `array-eco2`, `array-grid-eco`, `array-grid-parasitics`, `array-eco3`, `array-eco4`, `array-grt-shelf-probe`, `array-vt-eco` | The later ECO rounds, grid ECO and probes of the last signed layout (flow/common/eco.mk, flow/array/grid_eco.tcl, flow/array/grt_shelf_probe.tcl); they run at commit e9941dd, where the README describes each |

On this machine (15 cores) the tile took 58 minutes from RTL to its views
at 8 threads and its whole sign-off run 14 minutes at `-j 4`
(`runs/tile_signoff.rst`). On the current RTL and floorplan the array took
about 8 minutes from the floorplan through placement at 3 threads, 5 to
10 minutes for the clock tree and 13 to 15 minutes for the global route at
10 to 14 threads, 32 minutes for the detailed route at 14 threads and a few
minutes for the final stage, and its whole sign-off run 25 to 26 minutes
at `-j 10` to `-j 12` (`runs/array_margins.rst`). The last signed layout's
ECO rounds took about 2 h 15 min each at 12 threads, most of it the
incremental detailed route (`runs/array_eco4.rst`).

Results go to `build/`, which is never committed. The vectors in
`tests/cases` are generated by `tests/gen_cases.py` from the programs beside
them and are committed with their generator.
