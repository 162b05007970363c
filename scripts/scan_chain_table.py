#!/usr/bin/env python3
"""Scan chain order and lengths for the test controller, from the flow's chain files."""

import argparse
import difflib
import re
import sys
import textwrap
from pathlib import Path

TILE_COUNT = 8
TILE_SCAN_CHAINS = 4
TOP_SCAN_CHAINS = 6
FALL_TILES = {1, 3, 5, 7}
TILE_NAMES = ["u_tile_r0c0", "u_tile_r0c1", "u_tile_r0c2", "u_tile_r1c0",
              "u_tile_r1c1", "u_tile_r1c2", "u_tile_r2c0", "u_tile_r2c1"]
BALANCE_LIMIT = 0.10

ENTRY_LINE = re.compile(r"^(\d+)\s+(\d+)\s+(\S+)$")
LENGTH_LINE = re.compile(r"^#\s*chain\s+(\d+)\s+length\s+(\d+)\s*$")


class ChainFileError(Exception):
    pass


def read_chain_file(path):
    """Returns {chain: [instance, ...]} in shift order, position 0 first."""
    path = Path(path)
    if not path.is_file():
        raise ChainFileError(f"{path}: no such file")
    entries = {}
    stated = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if not line:
            continue
        match = LENGTH_LINE.match(line)
        if match:
            stated[int(match.group(1))] = int(match.group(2))
            continue
        if line.startswith("#"):
            continue
        match = ENTRY_LINE.match(line)
        if not match:
            raise ChainFileError(f"{path}:{number}: cannot parse '{line}'")
        chain, position, instance = int(match.group(1)), int(match.group(2)), match.group(3)
        positions = entries.setdefault(chain, {})
        if position in positions:
            raise ChainFileError(f"{path}:{number}: chain {chain} position {position} given twice")
        positions[position] = instance

    if not entries:
        raise ChainFileError(f"{path}: no chain entries")

    # Positions must run from 0 without a gap and agree with the stated length
    chains = {}
    seen = {}
    for chain, positions in sorted(entries.items()):
        length = len(positions)
        if sorted(positions) != list(range(length)):
            raise ChainFileError(f"{path}: chain {chain} positions are not 0 to {length - 1}")
        if chain not in stated:
            raise ChainFileError(f"{path}: chain {chain} has no length line")
        if stated[chain] != length:
            raise ChainFileError(f"{path}: chain {chain} states length {stated[chain]} but lists {length}")
        chains[chain] = [positions[index] for index in range(length)]
        for instance in chains[chain]:
            if instance in seen:
                raise ChainFileError(f"{path}: {instance} is in chain {seen[instance]} and chain {chain}")
            seen[instance] = chain
    for chain in stated:
        if chain not in chains:
            raise ChainFileError(f"{path}: chain {chain} has a length line but no entries")
    return chains


def array_chains(tile_chains, top_chains):
    """Chains of cgra_array as (number, tile instance or 'top', edge, local chain, length)."""
    if sorted(tile_chains) != list(range(TILE_SCAN_CHAINS)):
        raise ChainFileError(f"tile chain file lists chains {sorted(tile_chains)}, expected 0 to {TILE_SCAN_CHAINS - 1}")
    rows = []
    for tile in range(TILE_COUNT):
        edge = "falling" if tile in FALL_TILES else "rising"
        for chain in range(TILE_SCAN_CHAINS):
            rows.append((TILE_SCAN_CHAINS * tile + chain, TILE_NAMES[tile], edge, chain,
                         len(tile_chains[chain])))
    if top_chains is not None:
        first = TILE_COUNT * TILE_SCAN_CHAINS
        expected = list(range(first, first + TOP_SCAN_CHAINS))
        if sorted(top_chains) != expected:
            raise ChainFileError(f"top chain file lists chains {sorted(top_chains)}, expected {first} to {expected[-1]}")
        for chain in expected:
            rows.append((chain, "top", "rising", chain, len(top_chains[chain])))
    return rows


def balance(lengths):
    shortest = min(lengths)
    longest = max(lengths)
    return shortest, longest, (longest - shortest) / shortest


def register_bit(instance):
    """Register bit name of a flip-flop instance, without escapes or the synthesis suffix."""
    name = instance.replace("\\", "")
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def compact_order(instances):
    """Shift order as register names with their bits, runs of bits written a-b."""
    groups = []
    for instance in instances:
        name = register_bit(instance)
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        if groups and groups[-1][0] == base and bit is not None and groups[-1][1]:
            groups[-1][1].append(bit)
        else:
            groups.append((base, [bit] if bit is not None else []))

    items = []
    for base, bits in groups:
        if not bits:
            items.append(base)
            continue
        runs = []
        start = previous = bits[0]
        step = 0
        for bit in bits[1:]:
            delta = bit - previous
            if delta in (1, -1) and (step == 0 or delta == step):
                step = delta
                previous = bit
                continue
            runs.append((start, previous))
            start = previous = bit
            step = 0
        runs.append((start, previous))
        text = ",".join(str(a) if a == b else f"{a}-{b}" for a, b in runs)
        items.append(f"{base}[{text}]")
    return items


def split_item(item, width):
    """One register's bit list cut at commas into pieces of at most WIDTH characters."""
    pieces = []
    rest = item
    while len(rest) > width:
        cut = rest.rfind(",", 0, width)
        if cut < 0:
            break
        pieces.append(rest[:cut + 1])
        rest = rest[cut + 1:]
    return pieces + [rest]


def wrapped_order(instances, level_name, width=72):
    """Compact order with each run of one hierarchy level under its path."""
    lines = []
    current = None
    row = ""
    for item in compact_order(instances):
        scope, _, leaf = item.rpartition("/")
        if scope != current:
            if row:
                lines.append(row)
            lines.append(f"{scope}/" if scope else f"({level_name} level)")
            current = scope
            row = ""
        if row and len(row) + 1 + len(leaf) > width:
            lines.append(row)
            row = ""

        # A long bit list goes on lines of its own, continued deeper
        if len(leaf) > width:
            if row:
                lines.append(row)
            pieces = split_item(leaf, width - 3)
            lines += [f"   {pieces[0]}"] + [f"      {piece}" for piece in pieces[1:]]
            row = ""
            continue
        row = f"{row} {leaf}" if row else f"   {leaf}"
    if row:
        lines.append(row)
    return lines


def chain_file_name(path):
    """A chain file named with its build folder, since every flow writes scan_chains.txt."""
    path = Path(path)
    return f"{path.parent.name}/{path.name}"


def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        for cell in row[1:]:
            lines.append(f"     - {cell}")
    return lines


def write_document(path, tile_file, tile_chains, top_file, top_chains, rows):
    lengths = [row[4] for row in rows]
    shortest, longest, spread = balance(lengths)
    flops = sum(len(chain) for chain in tile_chains.values())
    sources = f"the tile's chain file ({chain_file_name(tile_file)})"
    if top_chains is not None:
        sources += f" and the top's ({chain_file_name(top_file)})"

    lines = [f".. Generated by scripts/scan_chain_table.py from {sources}. Do not edit.", ""]
    lines += ["Scan chains", "===========", ""]
    lines += [
        f"Every tile has {TILE_SCAN_CHAINS} chains through its {flops:,} scan flip-flops, and all eight",
        "tiles carry the same chains in the same order. Chain ``4t + c`` of the array",
        "is chain ``c`` of tile ``t``. A chain runs from its ``scan_in`` pin through",
        "the flip-flops in the order listed below to its ``scan_out`` pin, and lies",
        "in one edge group. The test controller must drive and sample the pins of a",
        "falling-edge chain on the falling edge of ``scan_clk``.",
        "",
        "ASAP7's scan flip-flop (SDFH) has only a QN output, so every stage inverts.",
        "A bit that is on ``scan_in`` at shift edge ``n`` is held after edge ``n + p``",
        "by the flip-flop at position ``p`` (0 next to ``scan_in``), inverted when",
        "``p`` is odd. In a chain of length ``L`` it appears on ``scan_out`` after",
        "edge ``n + L - 1``, inverted when ``L`` is odd. Synthesis can keep a",
        "register bit in complement form, so the polarity of a register bit is",
        "taken from the netlist.",
        "",
    ]
    first = TILE_COUNT * TILE_SCAN_CHAINS
    if top_chains is None:
        lines += [
            f"The top's own chains ({first} to {first + TOP_SCAN_CHAINS - 1}) are stitched by the array flow",
            "and are not in this table yet.",
            "",
        ]
    else:
        top_flops = sum(len(chain) for chain in top_chains.values())
        rising = [f"``{name}``" for number, name in enumerate(TILE_NAMES) if number not in FALL_TILES]
        lines += textwrap.wrap(
            f"The top's own {top_flops:,} scan flip-flops are stitched by the array flow after global "
            f"placement into chains {first} to {first + TOP_SCAN_CHAINS - 1}. The top and the tiles "
            f"{', '.join(rising[:-1])} and {rising[-1]} shift on the rising edge of ``scan_clk``, "
            "and the other four tiles on the falling edge.", 76) + [""]

    lines += ["Chains", "------", ""]
    table = []
    for number, owner, edge, local, length in rows:
        pins = f"``scan_in[{number}]``, ``scan_out[{number}]``"
        where = f"``{owner}`` chain {local}" if owner != "top" else "top"
        table.append([str(number), pins, where, edge, str(length)])
    lines += list_table(["Chain", "Pins", "Level", "Edge", "Length"], table)
    lines += [""] + textwrap.wrap(
        f"The chains are {shortest} to {longest} flip-flops long, a spread of "
        f"{100 * spread:.2f}% against the specification's limit of {100 * BALANCE_LIMIT:.0f}%.", 76) + [""]

    lines += ["Order", "-----", ""]
    lines += [
        "Each list gives the register bits in shift order, from ``scan_in`` to",
        "``scan_out``, under the hierarchy that holds them. Bits of one register",
        "at consecutive positions are written as a run, so ``acc_q[4-1]`` stands",
        "for bits 4, 3, 2 and 1 in that order.",
        "",
    ]
    for level, chains in (("Tile", tile_chains), ("Top", top_chains)):
        if chains is None:
            continue
        for chain, instances in sorted(chains.items()):
            title = f"{level} chain {chain} ({len(instances)} flip-flops)"
            lines += [title, "~" * len(title), "", "::", ""]
            lines += [f"   {line}" for line in wrapped_order(instances, level.lower())]
            lines += [""]

    Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tile_chains", help="chain file of cgra_tile")
    parser.add_argument("--top-chains", help="chain file of the top's own chains")
    parser.add_argument("--output", help="reStructuredText table to write")
    parser.add_argument("--compare", help="committed table that must equal the one written")
    args = parser.parse_args()
    if args.compare and not args.output:
        parser.error("--compare needs --output")

    try:
        tile_chains = read_chain_file(args.tile_chains)
        top_chains = read_chain_file(args.top_chains) if args.top_chains else None
        rows = array_chains(tile_chains, top_chains)
    except ChainFileError as error:
        print(f"SCAN TABLE FAIL: {error}")
        return 1

    for number, owner, edge, local, length in rows:
        print(f"chain {number:2d}  {owner:12s} {edge:8s} length {length}")
    shortest, longest, spread = balance([row[4] for row in rows])
    print(f"shortest {shortest}, longest {longest}, spread {100 * spread:.2f}% (limit {100 * BALANCE_LIMIT:.0f}%)")
    if spread > BALANCE_LIMIT:
        print("SCAN TABLE FAIL: chain lengths differ by more than the limit")
        return 1

    if args.output:
        write_document(args.output, args.tile_chains, tile_chains, args.top_chains, top_chains, rows)
        print(f"wrote {args.output}")

    # The committed table against the one just written
    if args.compare:
        committed = Path(args.compare).read_text().splitlines() if Path(args.compare).is_file() else []
        written = Path(args.output).read_text().splitlines()
        difference = list(difflib.unified_diff(committed, written, args.compare, args.output, lineterm=""))
        if difference:
            print("\n".join(difference[:60]))
            changed = sum(1 for line in difference[2:] if line[:1] in "+-")
            print(f"SCAN TABLE FAIL: {args.compare} differs from the table of these chain files in {changed} lines")
            return 1
        print(f"SCAN TABLE PASS: {len(rows)} chains, {args.compare} is current")
        return 0
    print(f"SCAN TABLE PASS: {len(rows)} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
