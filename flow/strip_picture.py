#!/usr/bin/env python3
import argparse
import pathlib
import re

import sys

import klayout.db as db
import klayout.lay as lay

sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "scripts"))
import netlist  # noqa: E402

UNITS = [
    ("feeders", r"g_feeder", 0xe6194b),
    ("input", r"u_input", 0x3cb44b),
    ("collector", r"u_collector", 0x4363d8),
    ("configuration", r"u_config", 0xf58231),
    ("ring", r"u_ring", 0x911eb4),
    ("resets", r"u_reset", 0x46f0f0),
    ("clock tree", r"clkbuf|clkload|cts", 0x202020),
    ("other cells", r"", 0x9a9a9a),
]
CLOCK = r"clkbuf|clkload|cts"
SKIPPED = re.compile(r"^(FILLER|TAPCELL|DECAP)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", re.M)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = pathlib.Path(path).read_text()
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def units_by_connection(path, top, named):
    """Cells with generated names join the unit that most of their neighbours belong to."""
    modules = netlist.read(path)
    blocks = {name: module for name, module in modules.items() if name != top}
    members = {}
    for name, (master, pins) in modules[top].instances.items():
        for pin, net in pins.items():
            if net not in ("clk", "ring_clk"):
                members.setdefault(net, []).append(name)
    unit = dict(named)
    for _ in range(6):
        found = {}
        for name, (master, pins) in modules[top].instances.items():
            if name in unit or master in blocks or re.search(CLOCK, name):
                continue
            votes = {}
            for net in set(pins.values()):
                for other in members.get(net, []):
                    if other in unit:
                        votes[unit[other]] = votes.get(unit[other], 0) + 1
            if votes:
                found[name] = max(sorted(votes), key=votes.get)
        if not found:
            break
        unit.update(found)
    return unit


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--strip-height", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = pathlib.Path(args.def_path).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(v) for v in re.search(r"^DIEAREA\s+\(\s*(\d+)\s+(\d+)\s*\)\s+\(\s*(\d+)\s+(\d+)", text, re.M).groups()]
    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    sizes = lef_sizes(args.lef)

    # LAYOUT
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("strip")
    layers = {name: layout.layer(index + 1, 0, name) for index, (name, _, _) in enumerate(UNITS)}
    outline = layout.layer(100, 0, "outline")
    top.shapes(outline).insert(db.Box(*die))
    counts = {name: 0 for name, _, _ in UNITS}
    placed = COMPONENT.findall(components)
    named = {}
    for name, master, *_ in placed:
        name = name.replace("\\", "")
        found = next(unit for unit, pattern, _ in UNITS if re.search(pattern, name))
        if found not in ("clock tree", "other cells"):
            named[name] = found
    joined = units_by_connection(args.netlist, args.top, named)
    for name, master, x, y, orient in placed:
        if SKIPPED.match(master):
            continue
        if master not in sizes:
            raise SystemExit(f"strip_picture.py: no LEF size for {master}")
        width, height = (round(v * units) for v in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(int(x), int(y), int(x) + width, int(y) + height)
        if width > 20 * units:
            top.shapes(outline).insert(box)
            continue
        name = name.replace("\\", "")
        unit = joined.get(name) or next(unit for unit, pattern, _ in UNITS if re.search(pattern, name))
        top.shapes(layers[unit]).insert(box)
        counts[unit] += 1

    # PICTURE
    view = lay.LayoutView()
    index = view.create_layout(False)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = "strip"
    view.add_missing_layers()
    iterator = view.begin_layers()
    while not iterator.at_end():
        properties = iterator.current().dup()
        source = properties.source_layer
        colour = next((c for i, (_, _, c) in enumerate(UNITS) if i + 1 == source), 0x000000)
        properties.fill_color = colour
        properties.frame_color = colour if source != 100 else 0x000000
        properties.dither_pattern = 0 if source != 100 else 1
        view.set_layer_properties(iterator, properties)
        iterator.next()
    view.set_config("background-color", "#ffffff")
    view.max_hier()
    height = args.strip_height + 6.0
    view.zoom_box(db.DBox(0, 0, die[2] / units, height))
    view.save_image(args.out, 2400, int(2400 * height * units / die[2]) + 40)
    for unit, count in counts.items():
        print(f"{unit:14} {count:6d} cells")


if __name__ == "__main__":
    main()
