#!/usr/bin/env python3
import argparse
import os
import pathlib
import re
import sys
import tomllib

sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "flow"))
import settings  # noqa: E402

SECTIONS = ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES")


class Failure(Exception):
    pass


# DEF
def read_def(path):
    text = pathlib.Path(path).read_text()
    design = {"components": {}, "pins": {}, "nets": {}, "special_layers": set(), "blockages": [],
              "tracks": set(), "wire_layers": set()}
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise Failure(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    design["die"] = tuple(int(value) / scale for value in die.groups())
    design["tracks"] = set(re.findall(r"^TRACKS [XY] \S+ DO \d+ STEP \d+ LAYER (\S+) ;", text, re.M))

    for section in SECTIONS:
        match = re.search(rf"^{section} \d+ ;\n(.*?)^END {section}", text, re.M | re.S)
        if not match:
            if section in ("BLOCKAGES",):
                continue
            raise Failure(f"{path}: no {section} section")
        for statement in re.split(r";\s*\n", match.group(1)):
            statement = " ".join(statement.split())
            if not statement:
                continue
            if not statement.startswith("- "):
                raise Failure(f"{path}: cannot read '{statement[:60]}' in {section}")
            parse_statement(section, statement, design, scale)
    return design


def unescape(name):
    return name.replace("\\", "")


def parse_statement(section, statement, design, scale):
    words = statement.split()
    if section == "COMPONENTS":
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        design["components"][unescape(words[1])] = {
            "master": words[2],
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        }
    elif section == "PINS":
        name = unescape(words[1])
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        use = re.search(r"\+ USE (\w+)", statement)
        design["pins"][name] = {
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else "SIGNAL",
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "low": (int(place.group(3)) + int(layer.group(3))) / scale if place and layer else None,
        }
    elif section == "NETS":
        name = unescape(words[1])
        connections = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
        design["nets"][name] = [(unescape(inst), pin) for inst, pin in connections]
        design["wire_layers"].update(re.findall(r"(?:ROUTED|NEW) (\S+)", statement))
    elif section == "SPECIALNETS":
        design["special_layers"].update(re.findall(r"(?:ROUTED|NEW) (\S+) \d+", statement))
    elif section == "BLOCKAGES":
        density = re.search(r"PARTIAL (\S+)", statement)
        box = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        if box:
            design["blockages"].append({
                "kind": words[1], "soft": "+ SOFT" in statement,
                "density": float(density.group(1)) if density else None,
                "box": tuple(int(value) / scale for value in box.groups()),
            })


# LEF
def read_lefs(paths):
    cells = {}
    for path in paths:
        text = pathlib.Path(path).read_text()
        for name, body in re.findall(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            pins = dict(re.findall(r"PIN (\S+)\s.*?DIRECTION (\w+)", body, re.S))
            cells[name] = {"width": float(size.group(1)), "height": float(size.group(2)),
                           "pins": pins, "block": "CLASS BLOCK" in body}
    return cells


# CHECKS
class Checks:
    def __init__(self):
        self.failed = 0

    def expect(self, condition, text):
        print(f"{'pass' if condition else 'FAIL'}  {text}")
        if not condition:
            self.failed += 1


def level_of(layer):
    return int(layer[1:]) if re.fullmatch(r"M\d+", layer) else 99


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box_of(component, cells):
    cell = cells[component["master"]]
    width, height = cell["width"], cell["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def driver_of(net, design, cells):
    for inst, pin in design["nets"].get(net, []):
        if inst == "PIN":
            if design["pins"][pin]["direction"] == "INPUT":
                return ("port", pin)
            continue
        master = design["components"][inst]["master"]
        if cells[master]["pins"].get(pin) == "OUTPUT":
            return (inst, pin)
    return None


def net_of(inst, pin, pin_nets):
    return pin_nets.get((inst, pin))


def clock_port(net, design, cells, pin_nets):
    for _ in range(64):
        driver = driver_of(net, design, cells)
        if driver is None:
            return None
        inst, pin = driver
        if inst == "port":
            return pin
        master = design["components"][inst]["master"]
        if master.startswith("ICG"):
            net = net_of(inst, "CLK", pin_nets)
        elif re.match(r"(BUF|INV|HB|CKINV)", master):
            inputs = [name for name, way in cells[master]["pins"].items() if way == "INPUT"]
            net = net_of(inst, inputs[0], pin_nets)
        else:
            return None
    return None


def reached(net, design, cells, pin_nets):
    """Pins that a net reaches through buffers and inverters, as repair leaves them."""
    found = []
    pending, seen = [net], set()
    while pending:
        net = pending.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for inst, pin in design["nets"].get(net, []):
            if inst == "PIN":
                found.append((inst, pin))
                continue
            master = design["components"][inst]["master"]
            if re.match(r"(BUF|INV|HB)", master) and cells[master]["pins"].get(pin) == "INPUT":
                outputs = [name for name, way in cells[master]["pins"].items() if way == "OUTPUT"]
                pending.append(net_of(inst, outputs[0], pin_nets))
            else:
                found.append((inst, pin))
    return found


def load(level, def_file):
    """The level's settings, its cells' LEF, the DEF and each instance pin's net."""
    flow = settings.read(f"flow/{level}_settings.tcl")
    platform = pathlib.Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    lefs = [platform / f"lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in flow["cell_vts"].split()]
    lefs.append(platform / "lef/fakeregfile_64x64.lef")
    lefs += [pathlib.Path(f"build/{block}/{block}.lef") for block in flow["hard_blocks"].split()]
    cells = read_lefs(lefs)
    design = read_def(def_file)

    components = design["components"]
    unknown = sorted({c["master"] for c in components.values() if c["master"] not in cells})
    if unknown:
        raise Failure(f"no LEF for {unknown[:5]}")
    pin_nets = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                design["pins"].setdefault(pin, {})["net"] = net
            else:
                pin_nets[(inst, pin)] = net
    return flow, cells, design, pin_nets


def scan_chains(result, level, flow, cells, design, pin_nets):
    """Traces each chain from its input port through its flip-flops to its output port."""
    components = design["components"]
    standard = {name: c for name, c in components.items() if not cells[c["master"]]["block"]}
    ports = {name: p for name, p in design["pins"].items() if p.get("use", "SIGNAL") not in ("POWER", "GROUND")}
    tiles = {name: c for name, c in components.items() if c["master"] == flow.get("tile_master")}
    flops = {name for name, c in standard.items() if c["master"].startswith("SDFH")}
    plain = [name for name, c in standard.items() if re.match(r"DFF", c["master"])]
    result.expect(not plain and flops, f"{len(flops)} scan flip-flops and no plain ones ({len(plain)} found)")
    specs = [spec.split() for spec in re.findall(r"\{([^{}]*)\}", flow["scan_chains"])]
    on_chain = set()
    for scan_in, scan_out, clock in specs:
        net = ports.get(scan_in, {}).get("net")
        chain = []
        ends = False
        while net is not None:
            pins = reached(net, design, cells, pin_nets)
            loads = [(inst, pin) for inst, pin in pins if pin == "SI" and inst in flops]
            if ("PIN", scan_out) in pins:
                ends = not loads
                break
            if len(loads) != 1 or loads[0][0] in chain:
                break
            chain.append(loads[0][0])
            net = net_of(loads[0][0], "QN", pin_nets)
        clocks = {clock_port(net_of(inst, "CLK", pin_nets), design, cells, pin_nets) for inst in chain}
        result.expect(ends and chain and clocks == {clock},
                      f"chain {scan_in} to {scan_out}: {len(chain)} flip-flops on {sorted(map(str, clocks))}")
        on_chain.update(chain)
    result.expect(on_chain == flops, f"every scan flip-flop is on a chain ({len(flops - on_chain)} are not)")
    if level != "dtf_tile":
        wired = 0
        for name in tiles:
            index = int(re.search(r"(\d+)", name).group(1))
            for bit in (0, 1):
                chain = 2 * index + bit
                into = reached(ports[f"scan_in[{chain}]"].get("net"), design, cells, pin_nets)
                out = reached(pin_nets.get((name, f"scan_out[{bit}]")), design, cells, pin_nets)
                wired += (name, f"scan_in[{bit}]") in into and ("PIN", f"scan_out[{chain}]") in out
        result.expect(wired == 16, f"tile chains reach scan ports 0 to 15 ({wired} of 16)")


def check(args):
    level = args.level
    flow, cells, design, pin_nets = load(level, args.def_file)
    outline = settings.read("flow/dtf_tile_outline.tcl")
    if level != "dtf_tile":
        outline.update(settings.read(f"flow/{level}_outline.tcl"))
    limits = tomllib.loads(pathlib.Path(f"signoff/{level}.limits.toml").read_text())
    order = [line.split() for line in pathlib.Path(f"flow/{level}.pins").read_text().splitlines()
             if line.strip() and not line.startswith("#")]
    result = Checks()
    components = design["components"]

    # OUTLINE
    die = design["die"]
    margin = settings.number(flow, "core_margin")
    if level == "dtf_tile":
        width, height = settings.number(outline, "tile_width"), settings.number(outline, "tile_height")
    else:
        width, height = settings.number(outline, "die_width"), settings.number(outline, "die_height")
    result.expect(abs(die[2] - width) < 1e-3 and abs(die[3] - height) < 1e-3 and die[:2] == (0, 0),
                  f"die {die[2]:.3f} x {die[3]:.3f} um is the outline {width:.3f} x {height:.3f}")
    unplaced = [name for name, c in components.items() if c["status"] == "UNPLACED"]
    result.expect(not unplaced, f"every instance is placed ({len(unplaced)} are not)")

    # MACROS
    macros = {name: c for name, c in components.items() if cells[c["master"]]["block"]}
    standard = {name: c for name, c in components.items() if name not in macros}
    if level == "dtf_tile":
        srams = [name for name, c in macros.items() if c["master"] == flow["sram_master"]]
        result.expect(len(srams) == 1, f"one {flow['sram_master']} ({len(srams)} found)")
        sram = macros[srams[0]]
        box = box_of(sram, cells)
        result.expect(sram["orient"] == "N", f"SRAM orientation {sram['orient']} is R0, pins facing west")
        result.expect(abs(box[2] - (die[2] - margin)) < 0.06 and abs(box[1] - margin) < 0.06,
                      f"SRAM at ({box[0]:.3f}, {box[1]:.3f}) sits in the south-east corner of the core")
        halo = settings.number(flow, "sram_halo")
        keep_out = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
        inside = [name for name, c in standard.items() if overlap(box_of(c, cells), keep_out)]
        result.expect(not inside, f"no cell within the SRAM's {halo} um keep-out ({len(inside)} found)")
        room = [b for b in design["blockages"] if b["density"] is not None]
        result.expect(len(room) == 1 and room[0]["density"] <= settings.number(flow, "hold_room_density")
                      and abs(room[0]["box"][2] - keep_out[0]) < 0.06,
                      "partial blockage beside the SRAM's pins keeps room for hold buffers")
        region_area = (die[2] - 2 * margin) * (die[3] - 2 * margin)
        region = (margin, margin, die[2] - margin, die[3] - margin)
    else:
        tiles = {name: c for name, c in macros.items() if c["master"] == flow["tile_master"]}
        result.expect(len(tiles) == 8, f"eight tiles ({len(tiles)} found)")
        result.expect(all(c["orient"] == "N" for c in tiles.values()), "every tile is R0, none mirrored")
        tile_width, tile_height = settings.number(outline, "tile_width"), settings.number(outline, "tile_height")
        edge = settings.number(flow, "edge_margin")
        channel_x, channel_y = settings.number(flow, "channel_x"), settings.number(flow, "channel_y")
        strip = settings.number(outline, "strip_height")
        places = set()
        for name, c in tiles.items():
            index = int(re.search(r"(\d+)", name).group(1))
            column, row = index // 2, index % 2
            expected = (edge + column * (tile_width + channel_x), strip + row * (tile_height + channel_y))
            places.add(abs(c["x"] - expected[0]) < 0.06 and abs(c["y"] - expected[1]) < 0.06)
        result.expect(places == {True}, "tiles stand in two rows of four at their planned places")
        result.expect(channel_x <= 10 and channel_y <= 10, f"channels {channel_x} and {channel_y} um are at most 10 um")
        halo = settings.number(flow, "tile_halo")
        inside = [name for name, c in standard.items()
                  if any(overlap(box_of(c, cells), (t["x"] - halo + 0.001, t["y"] - halo + 0.001,
                                                    box_of(t, cells)[2] + halo - 0.001,
                                                    box_of(t, cells)[3] + halo - 0.001))
                         for t in tiles.values())]
        result.expect(not inside, f"no cell within a tile's {halo} um keep-out ({len(inside)} found)")
        ratio = die[2] / die[3]
        result.expect(2.3 <= ratio <= 2.7 and die[2] > die[3], f"die ratio {ratio:.2f}:1 with the long edge south")
        region = (margin, margin, die[2] - margin, strip)
        region_area = (region[2] - region[0]) * (region[3] - region[1])

    # UTILIZATION
    used = 0.0
    for name, c in standard.items():
        if overlap(box_of(c, cells), region):
            used += cells[c["master"]]["width"] * cells[c["master"]]["height"]
    if level == "dtf_tile":
        used += sum(cells[c["master"]]["width"] * cells[c["master"]]["height"] for c in macros.values())
    utilization = used / region_area
    target = settings.number(flow, "utilization")
    result.expect(target - 0.03 <= utilization <= target + 0.12,
                  f"utilization {utilization:.1%} of the placement region, planned {target:.0%}")

    # PINS
    ports = {name: p for name, p in design["pins"].items() if p.get("use", "SIGNAL") not in ("POWER", "GROUND")}
    recorded = [name for name, _ in order]
    result.expect(sorted(recorded) == sorted(ports), f"the recorded order names every port ({len(ports)})")
    south = [name for name, p in ports.items() if p["low"] is None or p["low"] > 1e-3]
    result.expect(not south, f"every port is on the south edge ({len(south)} are not)")
    placed = sorted((p["x"], name) for name, p in ports.items() if p["x"] is not None)
    result.expect([name for _, name in placed] == recorded, "ports run west to east in the recorded order")
    if level != "dtf_tile":
        inputs = [p["x"] for p in ports.values() if p["direction"] == "INPUT"]
        outputs = [p["x"] for p in ports.values() if p["direction"] == "OUTPUT"]
        result.expect(max(inputs) < min(outputs), "every input lies west of every output")
    layers = {p["layer"] for p in ports.values()}
    result.expect(layers == {flow["pin_layer"]}, f"ports on {sorted(layers)}, planned {flow['pin_layer']}")

    # ROUTING LAYERS
    top_layer = limits["routing"]["top_layer"]
    supply_layer = limits["routing"]["top_supply_layer"]
    signal_top = flow["signal_layers"].split("-")[1]
    result.expect(signal_top == top_layer and level_of(flow["clock_layers"].split("-")[1]) <= level_of(top_layer),
                  f"signal and clock routing end at {signal_top}, the specification's {top_layer}")
    result.expect(flow["supply_top_layer"] == supply_layer, f"supply pins on {flow['supply_top_layer']}, the specification's {supply_layer}")
    special = design["special_layers"]
    result.expect(max(map(level_of, special)) == level_of(supply_layer),
                  f"supply wires reach {supply_layer} and no higher ({sorted(special, key=level_of)})")
    wires = design["wire_layers"]
    result.expect(all(level_of(layer) <= level_of(top_layer) for layer in wires),
                  f"no signal wire above {top_layer} ({sorted(wires)})")
    result.expect(all(level_of(layer) <= level_of(top_layer) for layer in layers), f"no port above {top_layer}")

    scan_chains(result, level, flow, cells, design, pin_nets)

    # THRESHOLDS
    logic = [c for c in standard.values() if not c["master"].startswith("TAPCELL")]
    fast = sum(1 for c in logic if c["master"].endswith("_SL"))
    result.expect(fast <= 0.35 * len(logic), f"SLVT cells {fast / len(logic):.1%} of {len(logic)}, at most 35%")
    return result.failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=("dtf_tile", "rainy_dtf"))
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()
    try:
        failed = check(args)
    except (Failure, OSError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL  {args.level}: the check could not run: {error!r}")
        sys.exit(2)
    print(f"{args.level}: {'FAIL, ' + str(failed) + ' checks' if failed else 'all checks pass'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
