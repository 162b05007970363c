#!/usr/bin/env python3
"""Outline of the array from the tile's abstract: tile sites, channels, strip, notch and bumps.

    outline.py TILE_LEF tcl FILE     Tcl variables for the flow's hooks
    outline.py TILE_LEF die|core     DIE_AREA or CORE_AREA for config.mk
    outline.py TILE_LEF bumps FILE   the bumps' feed points for signoff/array.toml
    outline.py TILE_LEF show         the figures, for the documents
"""
import math
import re
import sys

# Tile origins sit on a grid on which every tile pin lands on a routing track
# of the top: x on the site and M5 pitch (0.054, 0.048), y on the row and M4
# pitch (0.27, 0.048).
GRID_X = 0.432
GRID_Y = 2.16
CORE_INSET = 1.08

# Channels are the specification's largest, 10 um, rounded down to the grid.
# Everything crosses them straight, so they hold only rows for the clock
# trunk stages, repeaters and tie cells between 2 um row halos.
# The strip holds the top's own cells. It was planned for about 3,700 um2 at
# 60% of its rows below the row halo of the bottom tiles, 23.76 um (eleven
# grid steps). The top's cells came to 4,318 um2 at global route, 61% of the
# strip, and the detailed router's leftover violations lay in the strip (runs:
# array_rebuild). That strip is the outline fixed at RTL freeze, so it stays,
# and the strip's wires get M7 over the tiles instead (flow/array/pre_grt.tcl).
CHANNEL_UM = 10.0
STRIP_UM = 23.76

BUMP_PITCH = 50.0
BUMP_PAD = 16.0

# Top straps. M8 and M9 run in VDD/VSS pairs at a quarter of the bump pitch,
# placed so that each pad has one strap of either net 3.125 um off its centre.
# Each M8 and M9 strap has a twin of its own net a quarter pitch further on
# (flow/array/pdn.tcl); feed points stay on the straps named here. M7 has a pair every 24 um over
# the tiles, the widest pitch that keeps the spread along a tile's M6 pins
# under 0.1%.
STRAPS = {
    "M7": {"width": 0.544, "pitch": 24.0, "vdd": 6.0},
    "M8": {"width": 1.6, "pitch": BUMP_PITCH / 4, "vdd": BUMP_PITCH / 2 - BUMP_PITCH / 16},
    "M9": {"width": 1.6, "pitch": BUMP_PITCH / 4, "vdd": BUMP_PITCH / 2 - BUMP_PITCH / 16},
}

TILES = [(row, col) for row in range(3) for col in range(3) if (row, col) != (2, 2)]


def floor_to(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def ceil_to(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def tile_size(lef):
    text = open(lef).read()
    found = re.search(r"MACRO\s+cgra_tile\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not found:
        sys.exit(f"outline: no SIZE of MACRO cgra_tile in {lef}")
    return float(found[1]), float(found[2])


def outline(lef, channel=CHANNEL_UM, strip=STRIP_UM):
    width, height = tile_size(lef)

    # The tile pitch is rounded down to the grid, so a channel never exceeds its target
    pitch_x = floor_to(width + channel, GRID_X)
    pitch_y = floor_to(height + channel, GRID_Y)
    channel_x = pitch_x - width
    channel_y = pitch_y - height
    if channel_x <= 0 or channel_y <= 0:
        sys.exit("outline: the channel is narrower than the grid allows")

    # West and north margins equal the channels; the strip fills the south
    margin_x = ceil_to(channel_x, GRID_X)
    strip = ceil_to(strip, GRID_Y)
    die_w = ceil_to(2 * margin_x + 3 * width + 2 * channel_x, GRID_X)
    die_h = ceil_to(strip + 3 * height + 2 * channel_y + channel_y, GRID_Y)

    sites = {}
    for row, col in TILES:
        sites[f"u_tile_r{row}c{col}"] = (round(margin_x + col * pitch_x, 4), round(strip + row * pitch_y, 4))

    # The notch is the northeast site and the channels around it, up to the
    # margin that stays along the faces of u_tile_r2c1 and u_tile_r1c2
    notch = (round(margin_x + 2 * pitch_x, 4), round(strip + 2 * pitch_y, 4), round(die_w, 4), round(die_h, 4))

    return {
        "tile_w": width, "tile_h": height,
        "channel_x": round(channel_x, 4), "channel_y": round(channel_y, 4),
        "margin_x": round(margin_x, 4), "margin_north": round(die_h - (strip + 2 * pitch_y + height), 4),
        "margin_east": round(die_w - (margin_x + 2 * pitch_x + width), 4),
        "strip": round(strip, 4), "die": (0.0, 0.0, round(die_w, 4), round(die_h, 4)),
        "core": (CORE_INSET, CORE_INSET, round(die_w - CORE_INSET, 4), round(die_h - CORE_INSET, 4)),
        "sites": sites, "notch": notch,
        "area": round(die_w * die_h - (notch[2] - notch[0]) * (notch[3] - notch[1]), 1),
    }


def bumps(shape):
    """The chip's bump grid, with the outline's southwest corner midway between
    bump lines. A bump serves the array when its pad lies wholly on the
    outline and clear of the notch; VDD and VSS alternate like a checkerboard."""
    _, _, die_w, die_h = shape["die"]
    nx0, ny0, nx1, ny1 = shape["notch"]
    half = BUMP_PAD / 2
    found = []
    for i in range(int(die_w // BUMP_PITCH) + 1):
        for j in range(int(die_h // BUMP_PITCH) + 1):
            x = BUMP_PITCH / 2 + i * BUMP_PITCH
            y = BUMP_PITCH / 2 + j * BUMP_PITCH
            if x - half < 0 or y - half < 0 or x + half > die_w or y + half > die_h:
                continue
            if x + half > nx0 and y + half > ny0:
                continue
            found.append(("VDD" if (i + j) % 2 == 0 else "VSS", x, y))
    return found


def write_tcl(shape, path):
    lines = [f"# Generated by flow/array/outline.py from the tile's abstract; do not edit",
             f"set array_tile_w {shape['tile_w']}", f"set array_tile_h {shape['tile_h']}",
             f"set array_channel_x {shape['channel_x']}", f"set array_channel_y {shape['channel_y']}",
             f"set array_margin_x {shape['margin_x']}", f"set array_strip {shape['strip']}",
             f"set array_die {{{' '.join(map(str, shape['die']))}}}",
             f"set array_notch {{{' '.join(map(str, shape['notch']))}}}",
             "set array_sites {"]
    for name, (x, y) in shape["sites"].items():
        lines.append(f"    {name} {{{x} {y}}}")
    lines.append("}")
    lines.append("set array_bumps {")
    for net, x, y in bumps(shape):
        lines.append(f"    {{{net} {x} {y}}}")
    lines.append("}")
    lines.append(f"set array_bump_pad {BUMP_PAD}")
    lines.append("set array_straps {")
    for layer, rule in STRAPS.items():
        lines.append(f"    {layer} {{width {rule['width']} pitch {rule['pitch']} vdd {rule['vdd']}}}")
    lines.append("}")
    open(path, "w").write("\n".join(lines) + "\n")


def strap_centre(layer, net, index):
    rule = STRAPS[layer]
    return rule["vdd"] + (0 if net == "VDD" else rule["pitch"] / 2) + index * rule["pitch"]


def feed_points(net, x, y):
    """Points on the bump's own M9 strap under its pad, every quarter pad."""
    rule = STRAPS["M9"]
    index = round((x - strap_centre("M9", net, 0)) / rule["pitch"])
    strap = strap_centre("M9", net, index)
    if abs(strap - x) + rule["width"] / 2 > BUMP_PAD / 2:
        sys.exit(f"outline: no {net} strap under the bump at {x}, {y}")
    return [(round(strap, 4), round(y + step * BUMP_PAD / 4, 4)) for step in (-1.5, -0.5, 0.5, 1.5)]


def write_toml(shape, path):
    lines = ["# Generated by flow/array/outline.py from the tile's abstract and the bump rule; do not edit",
             "[power]"]
    for net in ("VDD", "VSS"):
        points = [p for n, x, y in bumps(shape) if n == net for p in feed_points(n, x, y)]
        lines.append(f"sources.{net} = [")
        lines += [f'    ["M9", {x}, {y}],' for x, y in points]
        lines.append("]")
    open(path, "w").write("\n".join(lines) + "\n")


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    lef, what = sys.argv[1], sys.argv[2]
    shape = outline(lef)
    if what == "die":
        print(" ".join(f"{v:g}" for v in shape["die"]))
    elif what == "core":
        print(" ".join(f"{v:g}" for v in shape["core"]))
    elif what == "tcl":
        write_tcl(shape, sys.argv[3])
    elif what == "bumps":
        write_toml(shape, sys.argv[3])
    elif what == "show":
        for key, value in shape.items():
            print(key, value)
        for bump in bumps(shape):
            print("bump", *bump)
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main()
