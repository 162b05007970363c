#!/usr/bin/env python3
"""Flat timing and core-clock skew of cgra_array (or of cgra_tile alone) in OpenSTA, one session per mode and corner."""

import argparse
import gzip
import json
import os
import subprocess
import sys
import time
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parent
SIGNOFF_CORNERS = {"slow": "SS", "fast": "FF", "typical": "TT"}

# The ICG's falling CLK to GCLK arc carries a 'when' condition. With SE held at 1
# (shift mode), OpenSTA then drops the cell's unconditioned rising arc too, and
# every register behind a clock gate goes untimed. A copy of the library
# without that condition restores the arc.
ICG_CONDITION = 'when : "(ENA) + (!ENA * SE)";'


class CheckFailure(Exception):
    pass


def open_text(path):
    return gzip.open(path, "rt") if path.suffix == ".gz" else open(path)


def patched_libraries(libraries, folder):
    patched = []
    for library in libraries:
        path = Path(library)
        if not path.is_file():
            raise CheckFailure(f"missing file {path}")
        with open_text(path) as stream:
            lines = stream.read().split("\n")
        kept = []
        removed = 0
        for number, line in enumerate(lines):
            if line.strip() == ICG_CONDITION and "combinational_fall" in lines[number - 1]:
                removed += 1
                continue
            kept.append(line)
        if not removed:
            patched.append(str(path))
            continue
        folder.mkdir(parents=True, exist_ok=True)
        copy = folder / path.name.removesuffix(".gz")
        copy.write_text("\n".join(kept))
        patched.append(str(copy))
    return patched


def run_session(script, environment, folder, threads):
    folder.mkdir(parents=True, exist_ok=True)
    summary = folder / "summary.txt"
    if summary.exists():
        summary.unlink()
    log = folder / "sta.log"
    command = ["sta", "-no_init", "-no_splash", "-exit", "-threads", str(threads), str(script)]
    started = time.time()
    with open(log, "w") as stream:
        try:
            process = subprocess.Popen(command, stdout=stream, stderr=subprocess.STDOUT,
                                       env={**os.environ, **environment})
        except FileNotFoundError:
            raise CheckFailure("sta is not installed")
        _, status, usage = os.wait4(process.pid, 0)
    seconds = time.time() - started
    memory_gb = usage.ru_maxrss / 1024 / 1024
    code = os.waitstatus_to_exitcode(status)
    text = log.read_text(errors="replace")
    if code != 0:
        reasons = [line for line in text.splitlines() if " FAIL: " in line or line.startswith("Error")]
        raise CheckFailure(f"{folder.name}: sta exited with {code}: " + ("; ".join(reasons) or "see " + str(log)))
    return read_summary(summary), seconds, memory_gb


def read_summary(path):
    if not path.is_file():
        raise CheckFailure(f"{path} was not written")
    entries = {}
    ended = False
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "end":
            ended = True
        else:
            entries.setdefault(fields[0], []).append(fields[1:])
    if not ended:
        raise CheckFailure(f"{path} ends early")
    return entries


def number(entries, key, path, index=0):
    try:
        return float(entries[key][0][index])
    except (KeyError, IndexError, ValueError):
        raise CheckFailure(f"{path}: no figure {key}")


def signoff_figures(report):
    """The figures of a level's own sign-off run, or None where it has not run."""
    if report is None or not report.is_file():
        return None
    try:
        return json.loads(report.read_text())["figures"]
    except (ValueError, KeyError) as error:
        raise CheckFailure(f"{report}: no figures ({error})")


def signoff_figure(figures, report, name, corner):
    """A per-corner figure, under the corner's flow name or its sign-off one."""
    for label in (corner, SIGNOFF_CORNERS[corner]):
        key = name.format(corner=label)
        if key in figures:
            return float(figures[key]) * 1000
    raise CheckFailure(f"{report}: no figure {name.format(corner=corner)}")


def session_environment(arguments, mode, corner, sdc, folder, libraries):
    environment = {
        "FLAT_LEVEL": arguments.level,
        "FLAT_MODE": mode,
        "FLAT_CORNER": corner,
        "FLAT_SDC": str(sdc),
        "FLAT_LIBS": " ".join(libraries),
        "FLAT_TILE_NETLIST": str(arguments.tile_netlist),
        "FLAT_TILE_SPEF": str(arguments.tile_spef),
        "FLAT_OUT": str(folder),
    }
    if arguments.level == "array":
        environment["FLAT_TOP_NETLIST"] = str(arguments.top_netlist)
        environment["FLAT_TOP_SPEF"] = "none" if arguments.no_top_spef else str(arguments.top_spef)
    return environment


def files_line(arguments):
    if arguments.level == "tile":
        return f"Tile netlist {arguments.tile_netlist}, SPEF {arguments.tile_spef}"
    top_spef = "NONE (--no-top-spef: development figures, not for the record)" if arguments.no_top_spef else arguments.top_spef
    return (f"Top netlist {arguments.top_netlist}, SPEF {top_spef}; "
            f"tile netlist {arguments.tile_netlist}, SPEF {arguments.tile_spef} per copy")


def corner_libraries(arguments, out):
    libraries = {}
    for entry in arguments.libs:
        corner, _, files = entry.partition("=")
        if corner not in SIGNOFF_CORNERS or not files.split():
            raise CheckFailure(f"--libs {entry}: give CORNER=FILES, with CORNER one of {' '.join(SIGNOFF_CORNERS)}")
        libraries[corner] = patched_libraries(files.split(), out / "liberty" / corner)
    for corner in arguments.corners:
        if corner not in libraries:
            raise CheckFailure(f"no Liberty given for the {corner} corner")
    return libraries


def timing(arguments, out):
    libraries = corner_libraries(arguments, out)
    sdcs = dict(entry.partition("=")[::2] for entry in arguments.sdc)
    reports = {"tile": arguments.tile_report}
    if arguments.level == "array":
        reports["array"] = arguments.array_report
    alone = {level: signoff_figures(report) for level, report in reports.items()}
    failures = []
    rows = []
    boundary = []
    slews = []
    comparison = []
    runs = []
    for mode in arguments.modes:
        if mode not in sdcs:
            raise CheckFailure(f"no SDC given for mode {mode}")
        for corner in arguments.corners:
            folder = out / f"{mode}_{corner}"
            environment = session_environment(arguments, mode, corner, sdcs[mode], folder, libraries[corner])
            entries, seconds, memory_gb = run_session(SCRIPTS / "flat_timing.tcl", environment, folder, arguments.threads)
            summary = folder / "summary.txt"
            runs.append(f"| {mode} | {corner} | {seconds:.0f} s | {memory_gb:.1f} GB |")

            figures = {key: number(entries, key, summary) for key in (
                "setup_wns", "setup_tns", "setup_violations", "hold_wns", "hold_tns", "hold_violations",
                "unannotated_nets", "partial_nets", "unclocked_registers", "registers", "max_slew_violations")}
            rows.append(f"| {mode} | {corner} | {figures['setup_wns']:.1f} | {figures['setup_tns']:.1f} | {figures['setup_violations']:.0f} "
                        f"| {figures['hold_wns']:.1f} | {figures['hold_tns']:.1f} | {figures['hold_violations']:.0f} "
                        f"| {figures['unannotated_nets']:.0f} + {figures['partial_nets']:.0f} | {figures['unclocked_registers']:.0f} of {figures['registers']:.0f} |")
            tag = f"{mode}/{corner}"
            if figures["unannotated_nets"] or figures["partial_nets"]:
                names = entries["unannotated_nets"][0][1:] + entries["partial_nets"][0][1:]
                failures.append(f"{tag}: {figures['unannotated_nets']:.0f} unannotated and {figures['partial_nets']:.0f} partly annotated nets ({' '.join(names[:5])})")
            if figures["unclocked_registers"]:
                failures.append(f"{tag}: {figures['unclocked_registers']:.0f} registers get no clock edge")
            for check in ("setup", "hold"):
                if figures[f"{check}_wns"] < 0:
                    failures.append(f"{tag}: {check} WNS {figures[f'{check}_wns']:.1f} ps, {figures[f'{check}_violations']:.0f} endpoints")

            try:
                pins = [(where, pin, float(slew), float(limit)) for where, pin, slew, limit in entries["max_slew_pin"]]
            except (KeyError, ValueError):
                raise CheckFailure(f"{summary}: no or unparsed max_slew_pin lines")
            over = figures["max_slew_violations"]
            for index, (where, pin, slew, limit) in enumerate(pins):
                count = f"{over:.0f}" if index == 0 else ""
                slews.append(f"| {mode} | {corner} | {count} | {where} | {pin} | {slew:.1f} | {limit:.1f} |")
            if over:
                where, pin, slew, limit = pins[0]
                failures.append(f"{tag}: {over:.0f} pins over their max slew, worst {pin} at {slew:.1f} ps against {limit:.1f} ps")

            worst = {}
            for check in ("setup", "hold"):
                key = f"worst_{check}"
                if key not in entries:
                    raise CheckFailure(f"{summary}: no {key} lines")
                for fields in entries[key]:
                    if len(fields) != 5:
                        raise CheckFailure(f"{summary}: unparsed {key} line {fields}")
                    kind, slack, count, start, end = fields
                    worst[(check, kind)] = float(slack)
                    if kind not in ("tile", "strip", "port"):
                        boundary.append(f"| {mode} | {corner} | {check} | {kind} | {float(slack):.1f} | {count} | {start} | {end} |")

            # At the array, a tile alone against its worst path inside any
            # copy, and the array alone (tiles as timing models) against every
            # other path. A tile timed alone owns all its paths, ports too.
            for level, figures_alone in alone.items():
                for check in ("setup", "hold"):
                    flat = [slack for (side, kind), slack in worst.items()
                            if side == check and (arguments.level == "tile" or (kind == "tile") == (level == "tile"))]
                    flat_text = f"{min(flat):.1f}" if flat else "no path"
                    if figures_alone is None:
                        comparison.append(f"| {mode} | {corner} | {check} | {level} | not run | {flat_text} | |")
                        continue
                    block = signoff_figure(figures_alone, reports[level], f"{check}_slack_{mode}_{{corner}}_ns", corner)
                    difference = f"{min(flat) - block:+.1f}" if flat else ""
                    comparison.append(f"| {mode} | {corner} | {check} | {level} | {block:.1f} | {flat_text} | {difference} |")

    design = "cgra_array" if arguments.level == "array" else "cgra_tile"
    lines = [
        f"Flat timing of {design} (slack in ps), by scripts/flat_sta.py",
        "",
        files_line(arguments),
        "",
        "| Mode | Corner | Setup WNS | Setup TNS | Setup failing | Hold WNS | Hold TNS | Hold failing | Unannotated + partial nets | Registers without clock |",
        "|---|---|---|---|---|---|---|---|---|---|",
        *rows,
        "",
        "Pins over their max slew (the Liberty limit, at most 320 ps), with the worst pins:",
        "",
        "| Mode | Corner | Pins over | Level | Pin | Slew | Limit |",
        "|---|---|---|---|---|---|---|",
        *slews,
        "",
    ]
    if arguments.level == "array":
        lines += [
            "Worst path of each kind that crosses a boundary, with the failing endpoints of that kind:",
            "",
            "| Mode | Corner | Check | From > to | Slack | Failing | Start | End |",
            "|---|---|---|---|---|---|---|---|",
            *boundary,
            "",
        ]
    lines += [
        "Each level's own sign-off slack against the flat worst path of the same level:",
        "",
        "| Mode | Corner | Check | Level | Alone | Flat | Flat - alone |",
        "|---|---|---|---|---|---|---|",
        *comparison,
        "",
        "| Mode | Corner | Run time | Peak memory |",
        "|---|---|---|---|",
        *runs,
        "",
    ]
    return lines, failures


def skew(arguments, out):
    libraries = corner_libraries(arguments, out)
    report = arguments.tile_report if arguments.level == "tile" else arguments.array_report
    alone = signoff_figures(report)
    if alone is None:
        signoff_line = "The level's own sign-off run is not there to compare."
    elif "clock_skew_ns" not in alone:
        raise CheckFailure(f"{report}: no figure clock_skew_ns")
    else:
        signoff_line = f"The level's own sign-off run gives clock_skew_ns = {float(alone['clock_skew_ns']) * 1000:.1f} ps (its report {report})."
    failures = []
    rows = []
    groups = []
    runs = []
    for corner in arguments.corners:
        folder = out / corner
        environment = session_environment(arguments, "func", corner, arguments.sdc_func, folder, libraries[corner])
        entries, seconds, memory_gb = run_session(SCRIPTS / "clock_skew.tcl", environment, folder, arguments.threads)
        summary = folder / "summary.txt"
        runs.append(f"| {corner} | {seconds:.0f} s | {memory_gb:.1f} GB |")
        registers = number(entries, "registers", summary)
        stray = number(entries, "not_on_clk", summary) + number(entries, "no_arrival", summary)
        extremes = []
        for key in ("min", "max"):
            fields = entries.get(key, [[]])[0]
            if len(fields) != 3:
                raise CheckFailure(f"{summary}: unparsed {key} line {fields}")
            extremes.append((float(fields[0]), fields[1], fields[2]))
        (low, low_group, low_pin), (high, high_group, high_pin) = extremes
        spread = number(entries, "skew", summary)
        late = number(entries, "late_skew", summary)
        rows.append(f"| {corner} | {registers:.0f} | {low:.1f} | {low_pin} | {high:.1f} | {high_pin} | {spread:.1f} | {late:.1f} | {stray:.0f} |")
        if "group" not in entries:
            raise CheckFailure(f"{summary}: no group lines")
        for fields in entries["group"]:
            if len(fields) != 5:
                raise CheckFailure(f"{summary}: unparsed group line {fields}")
            group, count, minimum, maximum, mean = fields
            groups.append(f"| {corner} | {group} | {count} | {minimum} | {maximum} | {mean} |")
        if stray:
            failures.append(f"{corner}: {stray:.0f} registers have no clk arrival")
        if spread > arguments.limit:
            failures.append(f"{corner}: skew {spread:.1f} ps over {arguments.limit:g} ps, from {low_pin} at {low:.1f} to {high_pin} at {high:.1f}")

    design = "cgra_array" if arguments.level == "array" else "cgra_tile"
    lines = [
        f"Core-clock arrival at every register of {design}, mode func (ps, limit {arguments.limit:g}), by scripts/flat_sta.py",
        "",
        files_line(arguments),
        "",
        "A register's latency is the mean of its early and late arrival. Late skew compares the late arrivals alone.",
        signoff_line,
        "",
        "| Corner | Registers | Earliest | Register | Latest | Register | Skew | Late skew | Without clk arrival |",
        "|---|---|---|---|---|---|---|---|---|",
        *rows,
        "",
        "| Corner | Group | Registers | Earliest | Latest | Mean |",
        "|---|---|---|---|---|---|",
        *groups,
        "",
        "| Corner | Run time | Peak memory |",
        "|---|---|---|",
        *runs,
        "",
    ]
    return lines, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("check", choices=["timing", "skew"])
    parser.add_argument("--level", choices=["array", "tile"], default="array")
    parser.add_argument("--top-netlist", type=Path)
    parser.add_argument("--top-spef", type=Path)
    parser.add_argument("--no-top-spef", action="store_true", help="time the top without parasitics, for development only; never passes")
    parser.add_argument("--top-signoff", type=Path, help="the array's sign-off folder")
    parser.add_argument("--tile-netlist", type=Path, required=True)
    parser.add_argument("--tile-spef", type=Path, required=True)
    parser.add_argument("--tile-signoff", type=Path, help="the tile's sign-off folder")
    parser.add_argument("--libs", action="append", default=[], help="CORNER=FILES, the flow's Liberty of a corner")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast", "typical"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--sdc", action="append", default=[], help="MODE=FILE")
    parser.add_argument("--sdc-func", type=Path, default=Path("constraints/array_func.sdc"))
    parser.add_argument("--limit", type=float, default=100.0, help="skew limit in ps")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()
    arguments.tile_report = arguments.tile_signoff / "report.json" if arguments.tile_signoff else None
    arguments.array_report = arguments.top_signoff / "report.json" if arguments.top_signoff else None

    banner = "FLAT TIMING" if arguments.check == "timing" else "CLOCK SKEW"
    arguments.out.mkdir(parents=True, exist_ok=True)
    table = arguments.out / "summary.md"
    if table.exists():
        table.unlink()
    try:
        needed = [arguments.tile_netlist, arguments.tile_spef]
        if arguments.level == "array":
            if arguments.top_netlist is None or (arguments.top_spef is None and not arguments.no_top_spef):
                raise CheckFailure("the array needs --top-netlist and --top-spef")
            needed.append(arguments.top_netlist)
            if not arguments.no_top_spef:
                needed.append(arguments.top_spef)
        for path in needed:
            if not path.is_file():
                raise CheckFailure(f"missing file {path}")
        lines, failures = (timing if arguments.check == "timing" else skew)(arguments, arguments.out)
    except CheckFailure as failure:
        print(f"{banner} FAIL: {failure}")
        return 1

    # A run without the top's parasitics serves development only, so it never passes
    if arguments.level == "array" and arguments.no_top_spef:
        failures.append("no top SPEF (--no-top-spef): development figures, not for the record")
    table.write_text("\n".join(lines))
    print("\n".join(lines))
    for failure in failures:
        print(f"{banner} FAIL: {failure}")
    if failures:
        return 1
    print(f"{banner} PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
