#!/usr/bin/env python3
import argparse
import math
import pathlib
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).parent))
import settings  # noqa: E402

CELL = re.compile(r"^\s*(\w+)\s+\\?(\S+)\s*\(", re.M)
MACRO = re.compile(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1", re.M | re.S)
SIZE = re.compile(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", re.M)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        for name, body in MACRO.findall(pathlib.Path(path).read_text()):
            match = SIZE.search(body)
            if match:
                sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def cell_counts(netlist):
    counts = {}
    for master, _ in CELL.findall(pathlib.Path(netlist).read_text()):
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        counts[master] = counts.get(master, 0) + 1
    return counts


def cell_area(counts, sizes, skip):
    area = 0.0
    scan = 0.0
    flops = 0
    for master, count in counts.items():
        if master in skip:
            continue
        if master not in sizes:
            sys.exit(f"outline.py: no LEF size for {master}")
        width, height = sizes[master]
        area += count * width * height
        found = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", master)
        if found:
            twin = f"SDFHx{found.group(1)}_ASAP7_75t_{found.group(2)}"
            scan += count * (sizes[twin][0] - width) * height
            flops += count
    return area, scan, flops


def snap_up(value, step):
    return math.ceil(round(value / step, 6)) * step


def tile_outline(args, tile, top, sizes):
    # TILE CORE
    counts = cell_counts(args.netlist)
    sram = tile["sram_master"]
    cells, scan, flops = cell_area(counts, sizes, {sram})
    sram_area = counts.get(sram, 0) * sizes[sram][0] * sizes[sram][1]
    core_area = (cells + scan + sram_area) / settings.number(tile, "utilization")
    margin = settings.number(tile, "core_margin")

    # ASPECT FROM THE DIE
    # The tile's shape is chosen so that two rows of four, their channels and the planned
    # strip give the die its ratio.
    channel_x = settings.number(top, "channel_x")
    channel_y = settings.number(top, "channel_y")
    edge = settings.number(top, "edge_margin")
    strip = settings.number(top, "planned_strip_height")

    def die_ratio(width):
        height = core_area / (width - 2 * margin) + 2 * margin
        return (4 * width + 3 * channel_x + 2 * edge) / (strip + 2 * height + channel_y + edge)

    low, high = 2 * margin + 10.0, 2 * margin + core_area / 10.0
    for _ in range(100):
        middle = (low + high) / 2
        if die_ratio(middle) < settings.number(top, "die_ratio"):
            low = middle
        else:
            high = middle

    # GRID
    # Of the grid widths near the ideal one, the tile takes the smallest outline that holds
    # the core and keeps the die within its ratio's tolerance.
    x_grid = settings.number(top, "tile_x_grid")
    y_grid = settings.number(top, "tile_y_grid")
    target = settings.number(top, "die_ratio")
    tolerance = settings.number(top, "die_ratio_tolerance")
    choices = []
    for step in range(-4, 5):
        width = snap_up(low, x_grid) + step * x_grid
        height = snap_up(core_area / (width - 2 * margin) + 2 * margin, y_grid)
        ratio = (4 * width + 3 * channel_x + 2 * edge) / (strip + 2 * height + channel_y + edge)
        if abs(ratio / target - 1) <= tolerance:
            choices.append((width * height, width, height))
    if not choices:
        sys.exit("outline.py: no tile outline on the grid keeps the die within its ratio")
    _, width, height = min(choices)

    print(f"tile cells      {cells:10.1f} um2, {flops} flip-flops, scan adds {scan:.1f} um2")
    print(f"tile SRAM       {sram_area:10.1f} um2")
    print(f"tile core       {core_area:10.1f} um2 at {tile['utilization']}")
    print(f"tile outline    {width:.3f} x {height:.3f} um")
    return [f"set tile_width {width:.3f}", f"set tile_height {height:.3f}"]


def die_outline(args, tile, top, sizes):
    outline = settings.read("flow/dtf_tile_outline.tcl")
    width = settings.number(outline, "tile_width")
    height = settings.number(outline, "tile_height")
    edge = settings.number(top, "edge_margin")
    die_width = 4 * width + 3 * settings.number(top, "channel_x") + 2 * edge

    # STRIP
    # The top's own cells fill the strip under the south row at the top's utilization.
    counts = cell_counts(args.netlist)
    cells, scan, flops = cell_area(counts, sizes, {top["tile_master"]})
    strip_width = die_width - 2 * settings.number(top, "core_margin")
    strip = (cells + scan) / (settings.number(top, "utilization") * strip_width)
    strip = snap_up(strip + settings.number(top, "core_margin"), settings.number(top, "tile_y_grid"))
    die_height = strip + 2 * height + settings.number(top, "channel_y") + edge

    print(f"top cells       {cells:10.1f} um2, {flops} flip-flops, scan adds {scan:.1f} um2")
    print(f"strip height    {strip:.3f} um")
    print(f"die             {die_width:.3f} x {die_height:.3f} um, {die_width / die_height:.2f}:1")
    return [f"set strip_height {strip:.3f}", f"set die_width {die_width:.3f}", f"set die_height {die_height:.3f}"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=("dtf_tile", "rainy_dtf"))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    tile = settings.read("flow/dtf_tile_settings.tcl")
    top = settings.read("flow/rainy_dtf_settings.tcl")
    sizes = lef_sizes(args.lef)
    derive = tile_outline if args.level == "dtf_tile" else die_outline
    lines = derive(args, tile, top, sizes)
    header = f"# Written by flow/outline.py from the synthesized {args.level} netlist."
    pathlib.Path(f"flow/{args.level}_outline.tcl").write_text("\n".join([header] + lines) + "\n")


if __name__ == "__main__":
    main()
