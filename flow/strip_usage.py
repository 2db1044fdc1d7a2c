#!/usr/bin/env python3
import argparse
import os
import pathlib
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).parent))
import settings  # noqa: E402


def layer_pitches(tech_lef):
    pitches = {}
    for name, body in re.findall(r"^LAYER (M\d+)\s*$(.*?)^END \1", pathlib.Path(tech_lef).read_text(), re.M | re.S):
        direction = re.search(r"DIRECTION (\w+)", body)
        pitch = re.search(r"^\s*PITCH ([\d.]+)", body, re.M)
        if direction and pitch:
            pitches[name] = (direction.group(1), float(pitch.group(1)))
    return pitches


def guides(path):
    rectangles = []
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 5 and words[4].startswith("M"):
            rectangles.append((*map(int, words[:4]), words[4]))
    return rectangles


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--guide", required=True)
    parser.add_argument("--region", nargs=4, type=float, help="x1 y1 x2 y2 in um; default the top's strip or the tile's core")
    parser.add_argument("--overflow", help="the global router's congestion report")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    flow = settings.read(f"flow/{args.level}_settings.tcl")
    if args.region:
        region = args.region
    elif args.level == "dtf_tile":
        outline = settings.read("flow/dtf_tile_outline.tcl")
        margin = settings.number(flow, "core_margin")
        region = (margin, margin, settings.number(outline, "tile_width") - margin,
                  settings.number(outline, "tile_height") - margin)
    else:
        outline = settings.read(f"flow/{args.level}_outline.tcl")
        margin = settings.number(flow, "core_margin")
        region = (margin, margin, settings.number(outline, "die_width") - margin,
                  settings.number(outline, "strip_height"))
    platform = pathlib.Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    pitches = layer_pitches(platform / "lef/asap7_tech_1x_201209.lef")
    low, high = flow["signal_layers"].split("-")
    layers = [f"M{n}" for n in range(int(low[1:]), int(high[1:]) + 1)]

    # Wire in a layer's direction over the tracks that the region holds. Guides are the global
    # router's gcell boxes for each net and layer: a box one gcell long only reaches a pin or a
    # via, and a longer one holds a wire from the middle of its first gcell to its last.
    width = region[2] - region[0]
    height = region[3] - region[1]
    length = dict.fromkeys(layers, 0.0)
    boxes = guides(args.guide)
    gcell = min(min(x2 - x1, y2 - y1) for x1, y1, x2, y2, _ in boxes) / 1000
    for x1, y1, x2, y2, layer in boxes:
        if layer not in length:
            continue
        x1, y1, x2, y2 = (value / 1000 for value in (x1, y1, x2, y2))
        x1, x2, y1, y2 = x1 + gcell / 2, x2 - gcell / 2, y1 + gcell / 2, y2 - gcell / 2
        left, right = max(x1, region[0]), min(x2, region[2])
        bottom, top = max(y1, region[1]), min(y2, region[3])
        if right < left or top < bottom:
            continue
        horizontal = pitches[layer][0] == "HORIZONTAL"
        length[layer] += (right - left) if horizontal else (top - bottom)

    lines = [f"region {region[0]:.2f} {region[1]:.2f} {region[2]:.2f} {region[3]:.2f} um, gcell {gcell:.3f} um",
             "layer  direction   tracks   wire_um   capacity_um  usage"]
    for layer in layers:
        direction, pitch = pitches[layer]
        horizontal = direction == "HORIZONTAL"
        tracks = int((height if horizontal else width) / pitch)
        capacity = tracks * (width if horizontal else height)
        lines.append(f"{layer:6} {direction.lower():10} {tracks:7d} {length[layer]:10.0f} {capacity:12.0f}"
                     f"  {length[layer] / capacity:6.1%}")
    # OVERFLOW
    # Each entry of the router's report is one gcell edge short of tracks.
    if args.overflow:
        report = pathlib.Path(args.overflow)
        boxes = []
        if report.is_file():
            for match in re.finditer(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", report.read_text()):
                boxes.append(tuple(map(float, match.groups())))
        inside = sum(1 for box in boxes if box[0] < region[2] and box[2] > region[0]
                     and box[1] < region[3] and box[3] > region[1])
        lines.append(f"overflow: {len(boxes)} gcell edges short of tracks, {inside} of them in the region")
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
