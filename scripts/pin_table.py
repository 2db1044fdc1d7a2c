#!/usr/bin/env python3
import argparse
import hashlib
import pathlib
import re
import sys
import textwrap

LEVELS = ("rainy_dtf", "dtf_tile")
TITLES = {"rainy_dtf": "Macro ``rainy_dtf``", "dtf_tile": "Tile ``dtf_tile``"}
BIT = re.compile(r"^(\w+)\[(\d+)\]$")
SHORTEST_BUS_ROW = 4  # bits


class Failure(Exception):
    pass


# PIN ORDER
def read_pins(path):
    order = []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 2 or fields[1] not in ("input", "output", "inout"):
            raise Failure(f"{path}:{number}: expected 'port direction', found '{line.strip()}'")
        order.append((fields[0], fields[1]))
    names = [name for name, _ in order]
    repeated = sorted({name for name in names if names.count(name) > 1})
    if repeated:
        raise Failure(f"{path}: listed more than once: {', '.join(repeated)}")
    return order


# PLACED PINS
def transform(orientation, x, y):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orientation]


def read_def_pins(path):
    text = pathlib.Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        raise Failure(f"{path}: no UNITS, DIEAREA or PINS section")
    scale = int(units.group(1))
    die_box = tuple(int(value) for value in die.groups())

    pins = {}
    supplies = {}
    for statement in re.split(r";\s*\n", section.group(1)):
        statement = " ".join(statement.split())
        if not statement.startswith("- "):
            continue
        name = statement.split()[1].replace("\\", "")
        if re.search(r"\+ USE (POWER|GROUND)\b", statement) or "+ SPECIAL" in statement:
            supplies[name] = supply_shapes(statement, f"{path}: pin {name}")
            continue
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        shapes = re.findall(r"\+ LAYER (\S+)(?: (?:MASK|SPACING|DESIGNRULEWIDTH) \d+)* "
                            r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.findall(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if not direction or len(shapes) != 1 or len(place) != 1:
            raise Failure(f"{path}: pin {name} has no direction, or not exactly one shape and one place")
        layer, *corners = shapes[0]
        x0, y0, x1, y1 = (int(value) for value in corners)
        origin_x, origin_y, orientation = int(place[0][0]), int(place[0][1]), place[0][2]
        xs, ys = zip(*(transform(orientation, x, y) for x, y in ((x0, y0), (x1, y1))))
        pins[name] = {
            "direction": direction.group(1).lower(),
            "layer": layer,
            "x": origin_x + (xs[0] + xs[1]) // 2,
            "bottom": origin_y + min(ys),
        }
    return pins, supplies, scale, die_box


def supply_shapes(statement, where):
    shapes = []
    for port in statement.split("+ PORT")[1:]:
        place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
        if not place:
            raise Failure(f"{where}: a port has no place")
        origin_x, origin_y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
        for layer, *corners in re.findall(r"\+ LAYER (\S+)(?: (?:MASK|SPACING|DESIGNRULEWIDTH) \d+)* "
                                           r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
            x0, y0, x1, y1 = (int(value) for value in corners)
            xs, ys = zip(*(transform(orientation, x, y) for x, y in ((x0, y0), (x1, y1))))
            shapes.append((layer, origin_x + min(xs), origin_y + min(ys), origin_x + max(xs), origin_y + max(ys)))
    if not shapes:
        raise Failure(f"{where}: no shapes")
    return shapes


def supply_rows(supplies, scale):
    result = []
    for name, shapes in sorted(supplies.items()):
        for layer in sorted({shape[0] for shape in shapes}):
            boxes = [shape[1:] for shape in shapes if shape[0] == layer]
            vertical = all(y1 - y0 > x1 - x0 for x0, y0, x1, y1 in boxes)
            widths = {(x1 - x0) if vertical else (y1 - y0) for x0, y0, x1, y1 in boxes}
            starts = sorted(x0 if vertical else y0 for x0, y0, x1, y1 in boxes)
            steps = {east - west for west, east in zip(starts, starts[1:])}
            along = [value for x0, y0, x1, y1 in boxes for value in ((y0, y1) if vertical else (x0, x1))]
            result.append([name, layer, str(len(boxes)), "vertical" if vertical else "horizontal",
                           "/".join(f"{width / scale:.3f}" for width in sorted(widths)),
                           "/".join(f"{step / scale:.3f}" for step in sorted(steps)) or "--",
                           f"{min(along) / scale:.3f} to {max(along) / scale:.3f}"])
    return result


# CHECKS
def check(level, order, pins, die_box, pins_path, def_path):
    listed = {name for name, _ in order}
    missing = [name for name, _ in order if name not in pins]
    if missing:
        raise Failure(f"{def_path}: {len(missing)} pins of {pins_path} are not placed: {', '.join(missing[:8])}")
    extra = sorted(set(pins) - listed)
    if extra:
        raise Failure(f"{def_path}: {len(extra)} placed pins are not in {pins_path}: {', '.join(extra[:8])}")

    for name, direction in order:
        if pins[name]["direction"] != direction:
            raise Failure(f"{name}: {direction} in {pins_path} but {pins[name]['direction']} in {def_path}")
        if pins[name]["bottom"] != die_box[1]:
            raise Failure(f"{name}: not on the south edge of {def_path}")

    for (west, _), (east, _) in zip(order, order[1:]):
        if pins[west]["x"] >= pins[east]["x"]:
            placed = sorted(order, key=lambda item: pins[item[0]]["x"])
            index = next(i for i, (a, b) in enumerate(zip(order, placed)) if a != b)
            raise Failure(f"{def_path}: pin order differs from {pins_path} at index {index}: "
                          f"{order[index][0]} listed, {placed[index][0]} placed")

    # LSB first, and at the macro inputs west of outputs
    last_bit = {}
    for name, _ in order:
        bit = BIT.match(name)
        if not bit:
            continue
        bus, index = bit.group(1), int(bit.group(2))
        if bus in last_bit and index != last_bit[bus] + 1:
            raise Failure(f"{pins_path}: {name} does not follow {bus}[{last_bit[bus]}] (LSB first, west to east)")
        last_bit[bus] = index
    if level == "rainy_dtf":
        directions = [direction for _, direction in order]
        if "input" in directions[directions.index("output"):]:
            raise Failure(f"{pins_path}: an input lies east of an output")


# TABLE ROWS
def group(order):
    groups = []
    for name, direction in order:
        bit = BIT.match(name)
        bus = bit.group(1) if bit else None
        if bus and groups and groups[-1]["bus"] == bus:
            groups[-1]["names"].append(name)
        else:
            groups.append({"bus": bus, "names": [name], "direction": direction})
    return groups


def rows(order, pins, scale):
    result = []
    index = 0
    for entry in group(order):
        names = entry["names"]
        xs = [pins[name]["x"] for name in names]
        layers = {pins[name]["layer"] for name in names}
        steps = {east - west for west, east in zip(xs, xs[1:])}
        if entry["bus"] and len(names) >= SHORTEST_BUS_ROW and len(steps) == 1 and len(layers) == 1:
            low, high = (int(BIT.match(name).group(2)) for name in (names[0], names[-1]))
            result.append([f"{index} to {index + len(names) - 1}", f"``{entry['bus']}[{low}:{high}]``",
                           entry["direction"], f"{xs[0] / scale:.3f} to {xs[-1] / scale:.3f}",
                           f"{steps.pop() / scale:.3f}", layers.pop()])
        else:
            for name, x in zip(names, xs):
                result.append([str(index + names.index(name)), f"``{name}``", entry["direction"],
                               f"{x / scale:.3f}", "", pins[name]["layer"]])
        index += len(names)
    return result


def table(header, body):
    widths = [max(len(cell) for cell in column) for column in zip(header, *body)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return [rule, line(header), rule, *(line(cells) for cells in body), rule]


def columns(body):
    header = ["index", "port", "direction", "x (um)", "pitch (um)", "layer"]
    if any(cells[4] for cells in body):
        return header, body
    return header[:4] + header[5:], [cells[:4] + cells[5:] for cells in body]


def digest(path):
    return hashlib.sha256(pathlib.Path(path).read_bytes()).hexdigest()[:12]


# DOCUMENT
def paragraph(text):
    return textwrap.wrap(text, 78) + [""]


def document(sections, command):
    lines = [f".. Generated by ``{command}`` (scripts/pin_table.py). Do not edit by hand.", "",
             "Rainy-DTF pin order", "===================", ""]
    lines += paragraph(
        "Every signal pin of both levels is on the south edge on M5, and the supply pins are straps on the "
        "top layer of each level. The order of the signal pins is written by ``flow/pin_order.py`` into "
        "``flow/LEVEL.pins`` and read by the floorplan, which spreads the pins evenly from west to east. "
        "Buses run LSB first from west to east, one port after the other.")
    lines += [
        "- The macro has its inputs west of its outputs. The stream is lane-major:",
        "  ``in_data[63:0]`` (lane 0) lies west of ``in_data[127:64]`` (lane 1).",
        "- The tile follows its floorplan. Its outputs come first at the west end,",
        "  its clock stands near the middle of the edge, and the SRAM write port ends",
        "  the row next to the SRAM in the south-east corner.",
        "",
    ]
    lines += paragraph(
        "Positions are pin centres in the routed DEF. Each pin is snapped to the M5 track grid when it is "
        "placed, so the step between two pins is not constant, and a bus gets a single row only where every "
        "step is the same. The script fails when a pin of the DEF is missing from the order or not listed in "
        "it, has another direction, lies off the south edge or stands out of order.")
    for section in sections:
        title = TITLES[section["level"]]
        width, height = section["outline"]
        lines += [title, "-" * len(title), ""]
        lines += paragraph(f"The outline is {width:.3f} x {height:.3f} um. The pins are read from "
                           f"``{section['pins']}`` and ``{section['def']}`` (SHA-256 {section['digest']}...).")
        lines += paragraph("Supply pins, with the strap positions across and the extent along the straps:")
        lines += table(["net", "layer", "straps", "direction", "width (um)", "pitch (um)", "extent (um)"],
                       section["supplies"])
        lines.append("")
        lines += paragraph(f"Signal pins, {section['count']} in all, west to east:")
        lines += table(*columns(section["rows"]))
        lines.append("")
    while lines[-1] == "":
        lines.pop()
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--pins", action="append", default=[], metavar="LEVEL=FILE",
                        help="read a level's order from FILE instead of flow/LEVEL.pins")
    parser.add_argument("--out", required=True)
    parser.add_argument("--command", default="make pin-table")
    args = parser.parse_args()

    pins_files = {level: f"flow/{level}.pins" for level in LEVELS}
    for item in args.pins:
        level, _, path = item.partition("=")
        if level not in pins_files or not path:
            parser.error(f"--pins {item}: expected one of {', '.join(LEVELS)}=FILE")
        pins_files[level] = path

    sections = []
    try:
        for level in LEVELS:
            def_path = f"{args.build}/{level}/final.def"
            for path in (pins_files[level], def_path):
                if not pathlib.Path(path).is_file():
                    raise Failure(f"{path}: not found")
            order = read_pins(pins_files[level])
            pins, supplies, scale, die_box = read_def_pins(def_path)
            check(level, order, pins, die_box, pins_files[level], def_path)
            sections.append({"level": level, "pins": pins_files[level], "def": def_path, "count": len(order),
                             "digest": digest(def_path), "rows": rows(order, pins, scale),
                             "supplies": supply_rows(supplies, scale),
                             "outline": [(die_box[2] - die_box[0]) / scale, (die_box[3] - die_box[1]) / scale]})
    except Failure as failure:
        print(f"pin_table.py: FAIL {failure}", file=sys.stderr)
        sys.exit(1)

    pathlib.Path(args.out).write_text(document(sections, args.command))
    print(f"pin_table.py: wrote {args.out} ({', '.join(str(s['count']) + ' pins of ' + s['level'] for s in sections)})")


if __name__ == "__main__":
    main()
