#!/usr/bin/env python3
"""Scan shift simulation of a final netlist through every chain, in Icarus."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_chain_table import (ChainFileError, FALL_TILES, TILE_COUNT,  # noqa: E402
                              TILE_NAMES, TILE_SCAN_CHAINS, read_chain_file)

KIT_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
              "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]

# The kit ships RVT models only. Cells of the other flavors have the same
# function, so the copy of the netlist under the work folder names the RVT cell.
FLAVOR = re.compile(r"\b(\w+_ASAP7_75t)_(L|SL)\b")

# With zero-delay clock buffers, a flip-flop behind a deeper branch of the tree
# can sample its neighbor's new value. Every scan flip-flop therefore gets a
# clock-to-QN delay in a wrapper, which orders it after every clock edge.
SCAN_FLOP = re.compile(r"\bSDFHx(\d)_ASAP7_75t_R\b")
FLOP_DELAY_NS = 0.02
PERIOD_NS = 10

# One bit per flip-flop cannot tell two swapped flip-flops apart half of the
# time, so the order is checked after each of the last 32 edges.
ORDER_EDGES = 32


def fail(message):
    print(f"SCAN SHIFT FAIL: {message}")
    sys.exit(1)


def module_ports(netlist, top):
    """Ports of module TOP in a structural netlist as (direction, width, name)."""
    text = netlist.read_text()
    match = re.search(rf"^\s*module\s+{re.escape(top)}\s*\((.*?)\);(.*?)^\s*endmodule", text, re.S | re.M)
    if not match:
        fail(f"no module {top} in {netlist}")
    header = [name.strip() for name in match.group(1).split(",")]
    declared = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", match.group(2), re.M):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        if msb and int(lsb) != 0:
            fail(f"port range [{msb}:{lsb}] in {netlist} is not handled")
        for name in names.split(","):
            declared[name.strip()] = (direction, width)
    ports = []
    for name in header:
        if name not in declared:
            fail(f"port {name} of {top} has no declaration")
        ports.append((declared[name][0], declared[name][1], name))
    return ports


def prepare_netlist(source, target):
    text = source.read_text()
    text = FLAVOR.sub(r"\1_R", text)
    text = SCAN_FLOP.sub(r"scan_flop_x\1", text)
    target.write_text(text)


def break_chain(copy, instance):
    """Leaves the SI pin of one scan flip-flop in the netlist copy unconnected."""
    name = re.escape("\\" + instance.replace("\\", "") + " ")
    text = copy.read_text()
    pattern = re.compile(rf"(^\s*scan_flop_x\d\s+{name}\s*\([^;]*?\.SI\()(\\\S+ |[^()]*)(\))", re.M)
    text, count = pattern.subn(r"\1\3", text)
    if count != 1:
        fail(f"{instance} is not in {copy} as a scan flip-flop with an SI pin")
    copy.write_text(text)


def flop_path(scope, instance):
    """Hierarchical name of a flip-flop below the bench, as an escaped identifier."""
    name = instance.replace("\\", "")
    return ".".join(["dut"] + scope + [f"\\{name} "])


def chain_plan(args):
    """Chains as (number, flip-flop paths in shift order, falling edge) for the level."""
    if args.level == "tile":
        chains = read_chain_file(args.chains)
        return [(number, [flop_path([], name) for name in order], False) for number, order in sorted(chains.items())]

    if not args.tile_chains:
        raise ChainFileError("the array needs --tile-chains")
    tile = read_chain_file(args.tile_chains)
    if sorted(tile) != list(range(TILE_SCAN_CHAINS)):
        raise ChainFileError(f"tile chain file lists chains {sorted(tile)}")
    plan = []
    for tile_number in range(TILE_COUNT):
        for chain in range(TILE_SCAN_CHAINS):
            paths = [flop_path([TILE_NAMES[tile_number]], name) for name in tile[chain]]
            plan.append((TILE_SCAN_CHAINS * tile_number + chain, paths, tile_number in FALL_TILES))
    top = read_chain_file(args.chains)
    for number, order in sorted(top.items()):
        if number < TILE_COUNT * TILE_SCAN_CHAINS:
            raise ChainFileError(f"top chain file lists chain {number}, which is a tile chain")
        plan.append((number, [flop_path([], name) for name in order], False))
    return plan


def bench_text(top, ports, plan, level, extra, seed):
    chain_count = max(number for number, _, _ in plan) + 1
    longest = max(len(paths) for _, paths, _ in plan)
    cycles = longest + extra
    widths = {name: width for _, width, name in ports}
    if widths.get("scan_in") != chain_count or widths.get("scan_out") != chain_count:
        fail(f"{top} has scan_in/scan_out of width {widths.get('scan_in')}/{widths.get('scan_out')}, "
             f"the chain files give {chain_count} chains")
    if sorted(number for number, _, _ in plan) != list(range(chain_count)):
        fail("the chain files leave some scan pins without a chain")
    shift_clock = "clk" if level == "tile" else "scan_clk"
    for needed in [shift_clock, "scan_en"] + ([] if level == "tile" else ["test_mode", "clk"]):
        if needed not in widths:
            fail(f"{top} has no port {needed}")

    lines = ["// Generated by scripts/scan_shift.py. Do not edit.", "`timescale 1ns/10ps", ""]
    for size in (1, 2, 3, 4):
        lines += [
            f"module scan_flop_x{size} (output QN, input D, input SE, input SI, input CLK);",
            "  wire qn;",
            f"  SDFHx{size}_ASAP7_75t_R u_flop (.QN(qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));",
            f"  assign #{FLOP_DELAY_NS} QN = qn;",
            "endmodule",
            "",
        ]

    falling = "".join("1" if fall else "0" for _, _, fall in sorted(plan, reverse=True))
    lines += [
        "module scan_shift_tb;",
        f"  localparam int CHAINS = {chain_count};",
        f"  localparam int CYCLES = {cycles};",
        f"  localparam real PERIOD = {PERIOD_NS};",
        f"  localparam int ORDER_EDGES = {ORDER_EDGES};",
        "  int LENGTH [CHAINS];",
        f"  localparam bit [CHAINS-1:0] FALLING = {chain_count}'b{falling};",
        "",
    ]
    # Outputs are nets, so that a port bit with a second driver in the netlist
    # shows as X on its chain rather than stopping the compile
    for direction, width, name in ports:
        kind = "wire" if direction == "output" else "logic"
        lines.append(f"  {kind} [{width - 1}:0] {name};" if width > 1 else f"  {kind} {name};")
    lines += ["", f"  {top} dut ("]
    lines.append(",\n".join(f"    .{name}({name})" for _, _, name in ports))
    lines += ["  );", ""]

    functional_inputs = [name for direction, _, name in ports
                         if direction == "input" and name not in ("scan_in", "scan_en", "clk", "scan_clk", "test_mode")]
    lines += [
        "  // Pattern history per chain, one bit per shift edge",
        "  bit pattern [CHAINS][CYCLES];",
        "  int errors = 0;",
        "  int checked [CHAINS];",
        "  int unsigned state;",
        "",
        "  function automatic int unsigned next_state(int unsigned value);",
        "    value ^= value << 13;",
        "    value ^= value >> 17;",
        "    value ^= value << 5;",
        "    return value;",
        "  endfunction",
        "",
        "  // Check the chains of one edge against the bit that entered LENGTH edges",
        "  // earlier, inverted once per stage, then present the next bit. The other",
        "  // group's inputs go to X around this edge, so that a chain that shifts on",
        "  // the wrong edge picks up X.",
        "  task automatic step(input bit fall_edge, input int cycle);",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      if (FALLING[chain] != fall_edge) begin",
        "        scan_in[chain] = 1'bx;",
        "        continue;",
        "      end",
        "      if (cycle >= LENGTH[chain]) begin",
        "        bit expected;",
        "        expected = pattern[chain][cycle - LENGTH[chain]] ^ (LENGTH[chain] % 2);",
        "        checked[chain]++;",
        "        if (scan_out[chain] !== expected) begin",
        "          errors++;",
        "          if (errors <= 20)",
        "            $display(\"MISMATCH chain %0d cycle %0d: scan_out %b, expected %b\", chain, cycle, scan_out[chain], expected);",
        "        end",
        "      end",
        "      if (cycle < CYCLES) begin",
        "        state = next_state(state);",
        "        pattern[chain][cycle] = state[7];",
        "        scan_in[chain] = state[7];",
        "      end",
        "    end",
        "  endtask",
        "",
        "  int order_checked [CHAINS];",
        "",
        "  task automatic check_flop(input int cycle, input int chain, input int position, input logic qn);",
        "    logic expected;",
        "    expected = !(pattern[chain][cycle - 1 - position] ^ position[0]);",
        "    if (qn === expected) begin",
        "      order_checked[chain]++;",
        "    end else begin",
        "      errors++;",
        "      if (errors <= 20)",
        "        $display(\"ORDER chain %0d position %0d: QN %b, expected %b\", chain, position, qn, expected);",
        "    end",
        "  endtask",
        "",
        "  // Chain order: before edge k the flip-flop at position p holds the bit",
        "  // of edge k - 1 - p, inverted when p is odd, and QN is its complement",
        "  task automatic check_order(input int cycle);",
    ]
    for number, paths, _ in sorted(plan):
        lines += [f"    check_flop(cycle, {number}, {position}, {path}.QN);" for position, path in enumerate(paths)]
    lines += [
        "  endtask",
        "",
        "  initial begin",
        f"    state = 32'd{seed};",
    ] + [f"    LENGTH[{number}] = {len(paths)};" for number, paths, _ in sorted(plan)] + [
        "    scan_en = 1'b1;",
        "    scan_in = '0;",
    ]
    if level == "array":
        lines += ["    test_mode = 1'b1;", "    clk = 1'b0;"]
    lines += [f"    {shift_clock} = 1'b0;"]
    for name in functional_inputs:
        lines.append(f"    {name} = '0;")
    lines += [
        "",
        "    // Quarter periods: rising-edge chains step, rising edge, falling-edge",
        "    // chains step, falling edge. Functional inputs toggle at random, since",
        "    // scan_en must hold every D input off the chains.",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      #(PERIOD / 4);",
        "      if (cycle > CYCLES - ORDER_EDGES)",
        "        check_order(cycle);",
        "      step(1'b0, cycle);",
    ]
    for name in functional_inputs:
        width = widths[name]
        lines.append(f"      {name} = {{{(width + 31) // 32}{{$urandom}}}};")
    lines += [
        "      #(PERIOD / 4);",
        f"      {shift_clock} = 1'b1;",
        "      #(PERIOD / 4);",
        "      step(1'b1, cycle);",
        "      #(PERIOD / 4);",
        f"      {shift_clock} = 1'b0;",
        "    end",
        "    #(PERIOD / 4);",
        "    check_order(CYCLES);",
        "    step(1'b0, CYCLES);",
        "    #(PERIOD / 2);",
        "    step(1'b1, CYCLES);",
        "",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      $display(\"chain %0d length %0d %0s edge: %0d bits checked at scan_out, %0d order checks\",",
        "               chain, LENGTH[chain], FALLING[chain] ? \"falling\" : \"rising\", checked[chain], order_checked[chain]);",
        "      if (checked[chain] < CYCLES - LENGTH[chain] || order_checked[chain] != ORDER_EDGES * LENGTH[chain])",
        "        errors++;",
        "    end",
        "    if (errors == 0)",
        "      $display(\"SCAN SHIFT PASS: %0d chains, %0d shift cycles\", CHAINS, CYCLES);",
        "    else",
        "      $display(\"SCAN SHIFT FAIL: %0d mismatches\", errors);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


def run(command, log, timeout):
    print("$ " + " ".join(str(part) for part in command))
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} did not finish in {timeout} s")
    except OSError as error:
        fail(f"cannot run {command[0]}: {error}")
    log.write_text(result.stdout)
    if result.returncode != 0:
        print(result.stdout[-3000:])
        fail(f"{command[0]} returned {result.returncode}, see {log}")
    return result.stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="final netlist of the level")
    parser.add_argument("chains", help="chain file of the level (the top's own chains at the array)")
    parser.add_argument("--level", choices=["tile", "array"], default="tile")
    parser.add_argument("--top", help="top module (default cgra_tile or cgra_array)")
    parser.add_argument("--tile-netlist", help="array only: final netlist of cgra_tile")
    parser.add_argument("--tile-chains", help="array only: chain file of cgra_tile")
    parser.add_argument("--work", default="build/checks/scan_shift", help="folder for the bench and logs")
    parser.add_argument("--extra", type=int, default=200, help="shift cycles beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1, help="pattern seed, not zero")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool")
    parser.add_argument("--break", dest="broken", metavar="CHAIN:POSITION",
                        help="disconnect the SI pin of one flip-flop in the simulated copy, which must then fail")
    args = parser.parse_args()

    top = args.top or ("cgra_tile" if args.level == "tile" else "cgra_array")
    kit = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    models = [kit / name for name in KIT_MODELS]
    netlists = [Path(args.netlist)] + ([Path(args.tile_netlist)] if args.level == "array" and args.tile_netlist else [])
    for path in netlists + models:
        if not path.is_file():
            fail(f"{path}: no such file")
    if args.level == "array" and not args.tile_netlist:
        fail("the array needs --tile-netlist")
    if args.extra < ORDER_EDGES:
        fail(f"at least {ORDER_EDGES} shift cycles beyond the longest chain are needed")
    if args.seed == 0:
        fail("the pattern generator needs a seed other than zero")

    try:
        plan = chain_plan(args)
    except ChainFileError as error:
        fail(str(error))

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    prepared = []
    for index, netlist in enumerate(netlists):
        target = work / f"netlist{index}.v"
        prepare_netlist(netlist, target)
        prepared.append(target)

    # Broken chain
    if args.broken:
        match = re.fullmatch(r"(\d+):(\d+)", args.broken)
        if not match:
            fail(f"--break takes CHAIN:POSITION, not {args.broken}")
        chain, position = int(match.group(1)), int(match.group(2))
        lengths = {number: len(paths) for number, paths, _ in plan}
        if chain not in lengths or position >= lengths[chain]:
            fail(f"there is no position {position} on chain {chain}")
        tile_chain = args.level == "array" and chain < TILE_COUNT * TILE_SCAN_CHAINS
        if tile_chain:
            local = chain % TILE_SCAN_CHAINS
            instance = read_chain_file(args.tile_chains)[local][position]
            break_chain(prepared[1], instance)
            print(f"broken: SI of {instance} (tile chain {local} position {position}) in cgra_tile, "
                  f"so chain {local} of every tile copy")
        else:
            instance = read_chain_file(args.chains)[chain][position]
            break_chain(prepared[0], instance)
            print(f"broken: SI of {instance} (chain {chain} position {position})")
    # Every scan flip-flop must be on a chain. The bench names each listed one,
    # so equal counts leave none out.
    counts = [(netlists[0], prepared[0], read_chain_file(args.chains))]
    if args.level == "array":
        counts.append((netlists[1], prepared[1], read_chain_file(args.tile_chains)))
    for netlist, copy, chains in counts:
        flops = len(re.findall(r"^\s*scan_flop_x\d\s", copy.read_text(), re.M))
        listed = sum(len(order) for order in chains.values())
        if flops != listed:
            fail(f"{netlist} has {flops} scan flip-flops, its chain file lists {listed}")
        print(f"{netlist}: {flops} scan flip-flops, as many as its chain file lists")

    ports = module_ports(prepared[0], top)
    bench = work / "scan_shift_tb.sv"
    bench.write_text(bench_text(top, ports, plan, args.level, args.extra, args.seed))

    image = work / "scan_shift.vvp"
    run(["iverilog", "-g2012", "-o", image, "-s", "scan_shift_tb", bench] + prepared + models,
        work / "iverilog.log", args.timeout)
    output = run(["vvp", "-n", image], work / "vvp.log", args.timeout)
    print(output.rstrip())

    verdicts = [line for line in output.splitlines() if line.startswith("SCAN SHIFT ")]
    cycles = max(len(paths) for _, paths, _ in plan) + args.extra
    if verdicts != [f"SCAN SHIFT PASS: {len(plan)} chains, {cycles} shift cycles"]:
        fail("the simulation did not pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
