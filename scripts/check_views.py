#!/usr/bin/env python3
"""Hand-off views of a hardened level held to the ports of its final netlist."""

import argparse
import re
import sys
from pathlib import Path

CORNERS = ("slow", "typical", "fast")
COPIES = (".v", ".spef", ".gds", ".sdc")


def netlist_ports(path, cell):
    """Ports of module CELL as {name: (direction, msb, lsb)}; msb is None for a scalar."""
    text = Path(path).read_text()
    match = re.search(rf"^\s*module\s+{re.escape(cell)}\s*\((.*?)\);(.*?)^\s*endmodule", text, re.S | re.M)
    if not match:
        return None
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", match.group(2), re.M):
        for name in names.split(","):
            ports[name.strip()] = (direction, int(msb) if msb else None, int(lsb) if lsb else None)
    return ports


def port_bits(ports):
    """Every bit of every port, as the LEF names its pins."""
    bits = {}
    for name, (direction, msb, lsb) in ports.items():
        if msb is None:
            bits[name] = direction
            continue
        for bit in range(min(msb, lsb), max(msb, lsb) + 1):
            bits[f"{name}[{bit}]"] = direction
    return bits


def liberty_cell(path, cell):
    """Pins and buses of CELL in a Liberty file, or None when it has no such cell.

    Groups are read line by line, because write_timing_model leaves out some
    semicolons (its area line has none)."""
    types = {}
    pins = {}
    buses = {}
    found = False
    stack = []
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        group = re.match(r'^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', line)
        if group:
            stack.append([group.group(1), group.group(2), {}])
            if group.group(1) == "cell" and group.group(2) == cell:
                found = True
            continue
        if line.startswith("}"):
            if not stack:
                continue
            kind, name, attributes = stack.pop()
            if kind == "type":
                types[name] = attributes
            inside = [entry[:2] for entry in stack]
            if ["cell", cell] not in inside:
                continue
            if kind == "pin" and stack[-1][0] == "cell":
                pins[name] = attributes.get("direction")
            elif kind == "bus" and stack[-1][0] == "cell":
                buses[name] = attributes
            continue
        attribute = re.match(r'^(\w+)\s*:\s*"?([^";]*)"?\s*;?\s*$', line)
        if attribute and stack:
            stack[-1][2][attribute.group(1)] = attribute.group(2).strip()
    if not found:
        return None
    for name, attributes in buses.items():
        bus_type = types.get(attributes.get("bus_type"), {})
        attributes["range"] = (int(bus_type["bit_from"]), int(bus_type["bit_to"])) \
            if "bit_from" in bus_type and "bit_to" in bus_type else None
    return pins, buses


def lef_pins(path, cell):
    """Signal pins of MACRO CELL in a LEF file as {name: direction}, and its
    supply pins, or None when it has no such macro."""
    text = Path(path).read_text()
    match = re.search(rf"^MACRO\s+{re.escape(cell)}\s*$(.*?)^END\s+{re.escape(cell)}\s*$", text, re.S | re.M)
    if not match:
        return None
    pins = {}
    supplies = set()
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", match.group(1), re.S | re.M):
        if re.search(r"^\s*USE\s+(POWER|GROUND)\b", body, re.M):
            supplies.add(name)
            continue
        direction = re.search(r"^\s*DIRECTION\s+(\w+)", body, re.M)
        pins[name] = direction.group(1).lower() if direction else None
    return pins, supplies


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="the level's final netlist")
    parser.add_argument("views", help="folder of the views")
    parser.add_argument("--cell", required=True, help="module and cell name")
    args = parser.parse_args()

    failures = []
    views = Path(args.views)
    ports = netlist_ports(args.netlist, args.cell) if Path(args.netlist).is_file() else None
    if not ports:
        print(f"VIEWS FAIL: no ports of module {args.cell} in {args.netlist}")
        return 1
    bits = port_bits(ports)

    # Every file there and not empty
    lef = views / f"{args.cell}.lef"
    libraries = [views / f"{args.cell}_{corner}.lib" for corner in CORNERS]
    for path in [lef] + libraries + [views / f"{args.cell}{suffix}" for suffix in COPIES]:
        if not path.is_file() or path.stat().st_size == 0:
            failures.append(f"{path}: missing or empty")

    # Abstract: one pin per port bit, with its direction
    supplies = set()
    if lef.is_file():
        found = lef_pins(lef, args.cell)
        if found is None:
            failures.append(f"{lef}: no MACRO {args.cell}")
        else:
            pins, supplies = found
            for name, direction in bits.items():
                if name not in pins:
                    failures.append(f"{lef}: no pin {name}")
                elif pins[name] != direction:
                    failures.append(f"{lef}: pin {name} is {pins[name]}, not {direction}")
            for name in sorted(set(pins) - set(bits)):
                failures.append(f"{lef}: pin {name} is no port of {args.cell}")
            print(f"views: {lef.name} has {len(pins)} signal pins and supply pins {' '.join(sorted(supplies))}")

    # Liberty: a pin per scalar port and a bus of the same range per vector
    # port. write_timing_model adds the supply pins as inputs, which the
    # netlist leaves out.
    for library in libraries:
        if not library.is_file():
            continue
        found = liberty_cell(library, args.cell)
        if found is None:
            failures.append(f"{library}: no cell {args.cell}")
            continue
        pins, buses = found
        for name, (direction, msb, lsb) in ports.items():
            if msb is None:
                if name not in pins:
                    failures.append(f"{library}: no pin {name}")
                elif pins[name] != direction:
                    failures.append(f"{library}: pin {name} is {pins[name]}, not {direction}")
                continue
            if name not in buses:
                failures.append(f"{library}: no bus {name}")
                continue
            if buses[name]["range"] != (msb, lsb):
                failures.append(f"{library}: bus {name} spans {buses[name]['range']}, not ({msb}, {lsb})")
            if buses[name].get("direction") != direction:
                failures.append(f"{library}: bus {name} is {buses[name].get('direction')}, not {direction}")
        for name in sorted((set(pins) | set(buses)) - set(ports) - supplies):
            failures.append(f"{library}: pin {name} is no port of {args.cell}")
        print(f"views: {library.name} has {len(pins)} pins and {len(buses)} buses")

    if failures:
        for failure in failures[:50]:
            print(f"VIEWS FAIL: {failure}")
        print(f"VIEWS FAIL: {len(failures)} failures in the views of {args.cell}")
        return 1
    print(f"VIEWS PASS: {args.cell}, {len(ports)} ports ({len(bits)} bits) in the LEF and {len(libraries)} Liberty files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
