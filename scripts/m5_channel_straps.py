#!/usr/bin/env python3
"""Choose the pitch, offset and spacing of the top's M5 strap pair (flow/top/pdn.tcl).

The top's M5 straps are kept off the tiles' north and south pin columns in the channels
over the tiles (0.096 um blockages in pdn.tcl). pdngen then drops a strap from a channel
when its edge comes within 0.192 um of a pin: read back on run r35's floorplan, every strap
at 0.192 um or more from the nearest pin crossed the channel and every strap at 0.168 um or
less stopped short of it (no exception among the 184 straps over the tiles). With pdngen's
offset, the VSS strap of a pair starts at core x + offset - 0.06 um and the VDD strap
0.12 um + spacing further east (read back on the same floorplan at nine offsets).

This script models that rule from the tile's LEF and the floorplan's figures, and for each
pitch from 5.4 um down by 0.048 um steps (--pitches of them), and each offset and spacing on
the 0.024 um grid, gives the largest gap between straps of one net along the channel between
the strip and tile row 0, and whether each channel between tile columns holds a strap of both
nets. It prints the figures for a given choice (--pitch-m5, --offset, --spacing) and the best
choices, by the largest gap of either net first, then by the most straps.

    python3 scripts/m5_channel_straps.py build/tile/abstract/qrd_tile.lef \
        --pitch-m5 5.304 --offset 0.876 --spacing 0.24
"""

import argparse
import bisect
import re
import sys

WIDTH = 0.12          # M5 strap width (pdn.tcl)
REACH = 0.192         # least distance from a pin at which a strap still crosses a channel
FIRST = -0.06         # VSS strap's start against core x + offset
HALO = 0.5            # the tiles' macro grid halo (pdn.tcl)


def tile_pins(lef_path):
    """Return the tile's width and the x ranges of its M5 pins on the north or south edge."""
    with open(lef_path) as handle:
        text = handle.read()
    size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    if not size:
        sys.exit(f"{lef_path}: no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    columns = set()
    for match in re.finditer(r"\n\s*PIN\s+(\S+)(.*?)\n\s*END\s+\1\b", text, re.S):
        layer = None
        for line in match.group(2).split("\n"):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "LAYER":
                layer = fields[1]
            elif fields[0] == "RECT" and layer == "M5":
                x0, y0, x1, y1 = map(float, fields[1:5])
                if y1 >= height - 1e-6 or y0 <= 1e-6:
                    columns.add((x0, x1))
    if not columns:
        sys.exit(f"{lef_path}: no M5 pin on the north or south edge")
    return width, sorted(columns)


def straps(args, tile, columns, pitch, offset, spacing):
    """x of every strap of each net that crosses the channel"""
    pins = []
    for column in range(4):
        x = args.margin + column * args.pitch
        pins += [(x + a, x + b) for a, b in columns]
    starts = [a for a, _ in pins]
    right = args.margin + 3 * args.pitch + tile + args.margin

    def crosses(x0, x1):
        i = bisect.bisect_left(starts, x0)
        for a, b in pins[max(0, i - 3):i + 3]:
            if max(a - x1, x0 - b) < REACH - 1e-6:
                return False
        return True

    found = {}
    for net, shift in (("VSS", 0.0), ("VDD", WIDTH + spacing)):
        xs = []
        x = args.core + offset + FIRST + shift
        while x + WIDTH < right - args.core:
            if crosses(x, x + WIDTH):
                xs.append(x)
            x += pitch
        found[net] = xs
    return found, right


def figures(args, tile, columns, pitch, offset, spacing):
    found, right = straps(args, tile, columns, pitch, offset, spacing)
    result = {}
    for net, xs in found.items():
        points = [HALO] + xs + [right - HALO]
        largest = max(b - a for a, b in zip(points, points[1:]))
        channels = [any(args.margin + j * args.pitch + tile + HALO <= x and
                        x + WIDTH <= args.margin + (j + 1) * args.pitch - HALO for x in xs)
                    for j in range(3)]
        result[net] = (largest, len(xs), channels)
    return result


def show(pitch, offset, spacing, result):
    parts = [f"pitch {pitch:.3f} offset {offset:.3f} spacing {spacing:.3f}:"]
    for net, (largest, count, channels) in result.items():
        parts.append(f"{net} {count} straps, largest gap {largest:.1f} um, "
                     f"a strap in each channel between columns: {'yes' if all(channels) else 'no'};")
    print(" ".join(parts))


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("lef", help="the tile's abstract LEF")
    parser.add_argument("--pitch", type=float, default=111.312, help="tile pitch, um")
    parser.add_argument("--margin", type=float, default=4.992, help="die edge to tile column 0, um")
    parser.add_argument("--core", type=float, default=0.432, help="die edge to core, um")
    parser.add_argument("--pitch-m5", type=float, default=5.4, help="M5 pitch to judge")
    parser.add_argument("--offset", type=float, help="offset to judge")
    parser.add_argument("--spacing", type=float, help="spacing to judge")
    parser.add_argument("--pitches", type=int, default=5, help="M5 pitches to search, from 5.4 um down")
    parser.add_argument("--best", type=int, default=5, help="best choices to print")
    args = parser.parse_args()
    tile, columns = tile_pins(args.lef)
    print(f"tile {tile} um, {len(columns)} M5 pin columns on its north and south edges")
    if args.offset is not None and args.spacing is not None:
        show(args.pitch_m5, args.offset, args.spacing,
             figures(args, tile, columns, args.pitch_m5, args.offset, args.spacing))
    ranked = []
    for step_pitch in range(args.pitches):
        pitch = round(5.4 - 0.048 * step_pitch, 3)
        for step in range(30):
            spacing = round(0.072 + 0.024 * step, 3)
            for index in range(int(pitch / 0.024)):
                offset = round(0.012 + 0.024 * index, 3)
                result = figures(args, tile, columns, pitch, offset, spacing)
                every = all(all(r[2]) for r in result.values())
                largest = max(r[0] for r in result.values())
                ranked.append((not every, round(largest, 3), -sum(r[1] for r in result.values()),
                               pitch, offset, spacing, result))
    ranked.sort(key=lambda item: item[:3])
    print(f"best {args.best} of {len(ranked)} choices:")
    for item in ranked[:args.best]:
        show(*item[3:])


if __name__ == "__main__":
    main()
