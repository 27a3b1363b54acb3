#!/usr/bin/env python3
"""Derive a level's die and core from the cell counts of its synthesized netlist."""
import argparse
import math
import re
import sys

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
WIDTH_GRID = 0.432     # sites and M5 tracks both fit
HEIGHT_GRID = 2.160    # rows and M4 tracks both fit

# Scan flops replace the plain flops right after the floorplan.
SCAN_TWIN = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def netlist_cells(path, top):
    cells = []
    in_top = False
    pattern = re.compile(r"^\s*(\S+)\s+(\\\S+\s|[A-Za-z_][\w$.\[\]]*)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            if line.startswith("module "):
                in_top = line.split()[1].split("(")[0] == top
                continue
            if not in_top:
                continue
            match = pattern.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
                cells.append((match.group(1), match.group(2).strip()))
    return cells


def cell_area(master, sizes):
    base = master.split("_ASAP7")[0]
    suffix = master[len(base):]
    if base in SCAN_TWIN and SCAN_TWIN[base] + suffix in sizes:
        master = SCAN_TWIN[base] + suffix
    width, height = sizes[master]
    return width * height


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--level", choices=["tile", "top"], required=True)
    parser.add_argument("--utilization", type=float, default=0.62)
    parser.add_argument("--aspect", type=float, default=220.0 / 74.0, help="tile height over width")
    parser.add_argument("--tile-lef", help="the tile's abstract, for the top")
    parser.add_argument("--tile-count", type=int, default=6)
    parser.add_argument("--channel", type=float, default=6.048)
    parser.add_argument("--north-margin", type=float, default=6.48)
    parser.add_argument("--south-margin", type=float, default=4.32)
    parser.add_argument("--east-pattern", default="u_output")
    parser.add_argument("--outline", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"),
                        help="a tile's frozen die in um; the utilization is then only reported")
    parser.add_argument("--strips", type=float, nargs=2, metavar=("WEST", "EAST"),
                        help="the top's frozen strip widths in um; their utilization is then only reported")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef + ([args.tile_lef] if args.tile_lef else []))
    cells = netlist_cells(args.netlist, args.top)
    if not cells:
        sys.exit(f"floorplan_size: no cells of {args.top} in {args.netlist}")
    missing = sorted({master for master, _ in cells if master not in sizes})
    if missing:
        sys.exit(f"floorplan_size: no LEF size for {', '.join(missing[:5])}")

    macro_area = 0.0
    west_area = 0.0
    east_area = 0.0
    counts = {"cells": 0, "macros": 0, "flops": 0}
    for master, name in cells:
        area = cell_area(master, sizes)
        if master == "mlse_tile":
            continue
        if master.startswith("fakeregfile"):
            macro_area += area
            counts["macros"] += 1
            continue
        counts["cells"] += 1
        if master.startswith("DFF") or master.startswith("SDF"):
            counts["flops"] += 1
        if name.lstrip("\\").startswith(args.east_pattern):
            east_area += area
        else:
            west_area += area

    lines = [f"# {counts['cells']} cells, {counts['flops']} flops, {counts['macros']} macros"]
    if args.level == "tile":
        margin_x, margin_y = WIDTH_GRID, HEIGHT_GRID / 2
        if args.outline:
            die = tuple(args.outline)
            core_width = die[0] - 2 * margin_x
            core_height = die[1] - 2 * margin_y
            if core_width <= 0 or core_height <= 0:
                sys.exit(f"floorplan_size: outline {die[0]} x {die[1]} leaves no core")
        else:
            core_area = (west_area + east_area + macro_area) / args.utilization
            core_height = snap_up(math.sqrt(core_area * args.aspect), HEIGHT_GRID)
            core_width = snap_up(core_area / core_height, WIDTH_GRID)
            die = (core_width + 2 * margin_x, core_height + 2 * margin_y)
        utilization = (west_area + east_area + macro_area) / (core_width * core_height)
        lines += [
            f"# cell area {west_area:.0f} um2, macro area {macro_area:.0f} um2, core {core_width:.3f} x {core_height:.3f} um",
            f"# {'frozen outline' if args.outline else 'outline sized'} at {100 * utilization:.1f}% utilization",
            f"export DIE_AREA = 0 0 {die[0]:.3f} {die[1]:.3f}",
            f"export CORE_AREA = {margin_x:.3f} {margin_y:.3f} {die[0] - margin_x:.3f} {die[1] - margin_y:.3f}",
        ]
    else:
        if "mlse_tile" not in sizes:
            sys.exit("floorplan_size: the top needs the tile's abstract")
        tile_width, tile_height = sizes["mlse_tile"]
        core_height = tile_height
        if args.strips:
            west_width, east_width = args.strips
        else:
            west_width = snap_up(west_area / (args.utilization * core_height), WIDTH_GRID)
            east_width = snap_up(max(east_area / (args.utilization * core_height), 4.0), WIDTH_GRID)
        tiles_width = args.tile_count * tile_width + (args.tile_count - 1) * args.channel
        die_width = snap_up(west_width + args.channel + tiles_width + args.channel + east_width, WIDTH_GRID)
        die_height = snap_up(args.south_margin + tile_height + args.north_margin, HEIGHT_GRID)
        tile_x = [west_width + args.channel + k * (tile_width + args.channel) for k in range(args.tile_count)]
        lines += [
            f"# own cell area west {west_area:.0f} um2, east {east_area:.0f} um2",
            f"# west strip {west_width:.3f} um, east strip {east_width:.3f} um, channels {args.channel:.3f} um",
            f"# {'frozen strips' if args.strips else 'strips sized'} at {100 * west_area / (west_width * core_height):.1f}% (west)"
            f" and {100 * east_area / (east_width * core_height):.1f}% (east) of their own area",
            f"export DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}",
            f"export CORE_AREA = 0 0 {die_width:.3f} {die_height:.3f}",
            f"export TILE_ORIGIN_X = {' '.join(f'{x:.3f}' for x in tile_x)}",
            f"export TILE_ORIGIN_Y = {args.south_margin:.3f}",
            f"export WEST_STRIP_WIDTH = {west_width:.3f}",
            f"export EAST_STRIP_WIDTH = {east_width:.3f}",
        ]
    with open(args.output, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
