#!/usr/bin/env python3
import argparse
import csv
import json
import os
import pathlib
import re
import shlex
import subprocess
import sys
from collections import Counter, defaultdict

sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import netlist  # noqa: E402

LOADS = ("full", "partial", "idle")
LIMITS = {"partial": 0.35, "idle": 0.15}
SCOPE = "rainy_dtf_tb/dut"
EVENT_CYCLES = 630
NET_LINE = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$")
SAIF_HEADER = re.compile(r"\((SAIFILE|SAIFVERSION|DIRECTION|DESIGN|PROGRAM_NAME|VERSION|DIVIDER|TIMESCALE)\b")

# POWER WINDOW
WINDOW_LINE = re.compile(r"POWER WINDOW load=(?P<load>\w+) from_ps=(?P<from_ps>\d+) to_ps=(?P<to_ps>\d+) "
                         r"cycles=(?P<cycles>\d+) periods=(?P<periods>\d+) events=(?P<events>\d+) "
                         r"jets=(?P<jets>\d+) empty_jets=(?P<empty_jets>\d+) constituents=(?P<constituents>\d+)")
PER_PERIOD = {
    "full": {"events": 1, "jets": 8, "empty_jets": 0, "constituents": 128},
    "partial": {"events": 1, "jets": 2, "empty_jets": 6, "constituents": 16},
    "idle": {"events": 0, "jets": 0, "empty_jets": 0, "constituents": 0},
}

# UNITS
TILE_UNITS = (
    (r"elements\[", "PEs"),
    (r"tree\.", "min tree"),
    (r"merge\.", "merge"),
    (r"tests\.", "tests"),
    (r"control\.|root_gate\.", "control"),
    (r"sram\.|write_|read_|reset_port_n|reset_delay|\w+_in\b|\w+_port_gate\.", "SRAM and ports"),
    (r"config_registers\.", "configuration"),
)
TOP_UNITS = (
    (r"g_feeder\[", "feeders"),
    (r"u_input\.|in_", "input"),
    (r"u_collector\.", "collector"),
    (r"u_config\.", "configuration"),
    (r"u_ring\.", "ring"),
    (r"u_reset_sync\.|u_reset_stretch\.|u_ring_reset_sync\.", "resets and syncs"),
)
CATEGORIES = ("clock tree", "registers", "logic", "leakage")
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")
CLOCK_PINS = {"CLK", "clk", "rclk", "wclk"}
VTS = ("R", "L", "SL")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")


class Failure(Exception):
    pass


def run(command, log, **options):
    with open(log, "w") as stream:
        status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, **options).returncode
    text = pathlib.Path(log).read_text()
    if status != 0:
        tail = "".join(f"\n    {line}" for line in text.splitlines()[-3:])
        raise Failure(f"{command[0]} stopped with {status}, see {log}{tail}")
    return text


def bench_passed(text):
    return re.search(r"^BENCH PASS$", text, re.M) and "BENCH FAIL" not in text


def read_window(text, load, periods, log):
    lines = [line.strip() for line in text.splitlines() if line.strip().startswith("POWER WINDOW")]
    if len(lines) != 1:
        raise Failure(f"{log} has {len(lines)} POWER WINDOW lines, where exactly one is expected")
    match = WINDOW_LINE.fullmatch(lines[0])
    if not match:
        raise Failure(f"unreadable window line in {log}: {lines[0]}")
    window = {key: value if key == "load" else int(value) for key, value in match.groupdict().items()}
    expected = {"load": load, "periods": periods, "cycles": EVENT_CYCLES * periods}
    expected |= {key: count * periods for key, count in PER_PERIOD[load].items()}
    wrong = [f"{key}={window[key]} where {value} is expected" for key, value in expected.items()
             if window[key] != value]
    if window["to_ps"] <= window["from_ps"]:
        wrong.append(f"it ends at {window['to_ps']} ps before it opens")
    if wrong:
        raise Failure(f"the {load} window is not a {load} load of {periods} periods: {', '.join(wrong)}")
    return lines[0], window


# ACTIVITY
def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def read_saif(path):
    """Toggle counts of each net, by scope, from a SAIF file that lists nets alone."""
    scopes, stack, in_net, duration = {}, [], False, None
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if line.startswith("(DURATION"):
            duration = int(line.split()[1].rstrip(")"))
        elif line.startswith("(TIMESCALE") and line != "(TIMESCALE 1 ps)":
            raise Failure(f"{path} is not in ps ({line})")
        elif line.startswith("(INSTANCE"):
            stack.append(unescape(line.split(None, 1)[1]))
            scopes.setdefault("/".join(stack), {})
        elif line == "(NET":
            in_net = True
        elif line == ")":
            if in_net:
                in_net = False
            elif stack:
                stack.pop()
        elif in_net and (match := NET_LINE.match(line)):
            # Unknown time is counted as low. Such nets are datapath registers without reset that
            # nothing has written yet, and the power engine would otherwise skip them.
            low, high, unknown, toggles = map(int, match.groups()[1:])
            scopes["/".join(stack)][unescape(match.group(1))] = \
                f"(T0 {low + unknown}) (T1 {high}) (TX 0) (TC {toggles})"
        elif line and (in_net or not SAIF_HEADER.match(line)):
            raise Failure(f"{path} line {number} is not read: {line[:80]}")
    if duration is None or SCOPE not in scopes:
        raise Failure(f"{path} has no duration or no scope {SCOPE}")
    return duration, scopes


def write_pin_saif(path, duration, scopes, top, modules):
    """The same activity on the pins of every cell, which is where the power engine reads it."""
    lines = ['(SAIFILE', '(SAIFVERSION "2.0")', '(DIRECTION "backward")', '(DIVIDER / )',
             '(TIMESCALE 1 ps)', f'(DURATION {duration})']
    pins_written = 0

    def instances(scope, module):
        nonlocal pins_written
        nets = scopes.get(scope, {})
        for name, (master, pins) in module.instances.items():
            if master in modules:
                lines.append(f"(INSTANCE {escape(name)}")
                instances(f"{scope}/{name}", modules[master])
                lines.append(")")
                continue
            entries = [f"({escape(pin)} {nets[net]})" for pin, net in pins.items() if net in nets]
            pins_written += len(entries)
            if entries:
                lines.append(f"(INSTANCE {escape(name)} (NET {' '.join(entries)}))")

    parts = SCOPE.split("/")
    lines += [f"(INSTANCE {part}" for part in parts]
    instances(SCOPE, modules[top])
    lines += [")"] * (len(parts) + 1)
    pathlib.Path(path).write_text("\n".join(lines) + "\n")
    return pins_written


# POWER
def power(args, saif, load, corner):
    report = args.work / f"{load}_{corner}.rpt"
    instances = args.work / f"{load}_{corner}_instances.json"
    environment = dict(os.environ, POWER_CORNER=corner, POWER_TOP=args.top, POWER_TILE=args.tile,
                       POWER_TILE_NETLIST=args.tile_netlist, POWER_TOP_NETLIST=args.top_netlist,
                       POWER_SDC=args.sdc, POWER_TILE_SPEF=args.tile_spef, POWER_TOP_SPEF=args.top_spef,
                       POWER_SAIF=str(saif), POWER_SCOPE=SCOPE, POWER_REPORT=str(report),
                       POWER_INSTANCES=str(instances))
    for stale in (report, instances):
        stale.unlink(missing_ok=True)
    log = args.work / f"{load}_{corner}_power.log"
    text = run(shlex.split(args.timer) + ["scripts/power_report.tcl"], log, env=environment)
    if not re.search(rf"^power corner {corner},", text, re.M):
        raise Failure(f"{log} does not say that it was taken at {corner}")
    annotated = re.search(r"Annotated (\d+) pin activities", text)
    bare = re.search(r"^Found (\d+) unannotated drivers", text, re.M)
    nets = re.search(r"^power nets (\d+)$", text, re.M)
    lines = (line.split() for line in report.read_text().splitlines())
    rows = {row[0]: (float(row[3]), float(row[4])) for row in lines if len(row) >= 5 and row[0] in ("Total", "Macro")}
    if not annotated or not bare or not nets or len(rows) != 2:
        raise Failure(f"no activity, parasitics or power found in {log}")
    if int(bare.group(1)) > 0.01 * int(nets.group(1)):
        raise Failure(f"{bare.group(1)} of {nets.group(1)} nets have no parasitics at {load}, {corner}")
    cells = json.loads(instances.read_text())
    if not isinstance(cells, list) or not cells:
        raise Failure(f"{instances} lists no cells")
    figure = {"total": rows["Total"][1], "macro": rows["Macro"][1], "cells": rows["Total"][1] - rows["Macro"][1],
              "leakage": rows["Total"][0] - rows["Macro"][0], "annotated": int(annotated.group(1))}
    return figure, cells


# ATTRIBUTION
def unit_by_name(name, rules):
    for pattern, unit in rules:
        if re.match(pattern, name):
            return unit
    return None


def majority(units):
    counts = Counter(units)
    return max(counts, key=counts.get)


def first_units(start, step, unit_of, passes):
    """Units of the cells first reached from start, one level of cells at a time."""
    seen, frontier = {start}, [start]
    while frontier:
        found, following = [], []
        for cell in frontier:
            for other in step(cell):
                if other in seen:
                    continue
                seen.add(other)
                if other in unit_of:
                    found.append(unit_of[other])
                elif other in passes:
                    following.append(other)
        if found:
            return majority(found)
        frontier = following
    return None


def attribute(module, blocks, rules):
    """Unit and category of every cell of one flat level."""
    loads, drivers = netlist.loads_by_net(module, blocks)
    kinds, units = {}, {}
    for name, (master, pins) in module.instances.items():
        if master in blocks:
            kinds[name] = "block"
        elif master.startswith("fakeregfile"):
            kinds[name] = "macro"
        elif REGISTER.match(master):
            kinds[name] = "register"
        elif CLOCK_GATE.match(master):
            kinds[name] = "gate"
        else:
            kinds[name] = "logic"
        if kinds[name] != "block" and (unit := unit_by_name(name, rules)):
            units[name] = unit
        elif kinds[name] in ("register", "macro"):
            units[name] = "other"

    outputs, inputs = defaultdict(list), defaultdict(list)
    for name, (master, pins) in module.instances.items():
        for pin, net in pins.items():
            (outputs if netlist.is_output(master, pin, blocks) else inputs)[name].append(net)

    def forward(cell):
        return [load for net in outputs[cell] for load, _ in loads.get(net, [])]

    def backward(cell):
        return [driver for net in inputs[cell] for driver, _ in drivers.get(net, [])]

    # Clock nets are found backwards from the clock pins, through buffers, inverters and gates.
    clock_cells, clock_nets = set(), set()
    pending = [net for name, (_, pins) in module.instances.items() if kinds[name] not in ("logic", "gate")
               for pin, net in pins.items() if pin in CLOCK_PINS]
    while pending:
        net = pending.pop()
        if net in clock_nets:
            continue
        clock_nets.add(net)
        for driver, _ in drivers.get(net, []):
            master, pins = module.instances[driver]
            if kinds[driver] == "gate":
                clock_cells.add(driver)
                pending.append(pins["CLK"])
            elif kinds[driver] == "logic" and re.match(r"(BUF|INV|CKINV)", master):
                clock_cells.add(driver)
                pending += inputs[driver]

    # Unnamed clock gates, then combinational cells, take the unit of the registers they reach first.
    # Where nothing is reached ahead (wires into a tile or out to a port), the cells that feed them count.
    logic = {name for name, kind in kinds.items() if kind == "logic"}
    for kind in ("gate", "logic"):
        sources = dict(units)
        for name in [name for name in kinds if kinds[name] == kind and name not in sources]:
            units[name] = (first_units(name, forward, sources, logic)
                           or first_units(name, backward, sources, logic) or "other")

    categories = {}
    for name, kind in kinds.items():
        if kind == "register":
            categories[name] = "registers"
        elif kind == "gate" or name in clock_cells:
            categories[name] = "clock tree"
        elif kind == "logic":
            categories[name] = "logic"
    return units, categories, kinds


def locate(name, top, args):
    """Level, tile index and name within the level of a cell as the timer names it."""
    head, _, rest = name.partition("/")
    if rest and head in top.instances and top.instances[head][0] == args.tile:
        return args.tile, int(re.search(r"(\d+)$", head).group(1)), rest
    return args.top, None, name


def breakdown(cells, modules, levels, args):
    """Standard-cell power of one load by level, unit, tile and category, in watts."""
    top = modules[args.top]
    tiles = sum(master == args.tile for master, _ in top.instances.values())
    expected = sum(kind != "block" for kind in levels[args.top][2].values()) + \
        tiles * sum(kind != "block" for kind in levels[args.tile][2].values())
    if len(cells) != expected:
        raise Failure(f"the timer listed {len(cells)} cells where the netlists hold {expected}")

    table = defaultdict(float)
    for cell in cells:
        level, index, name = locate(unescape(cell["name"]), top, args)
        units, categories, kinds = levels[level]
        if name not in kinds:
            raise Failure(f"the timer reported a cell {cell['name']} that is not in the netlists")
        if kinds[name] == "macro":
            continue
        unit = units.get(name, "other")
        category = categories.get(name, "logic")
        table[level, unit, index, category] += cell["internal"] + cell["switching"]
        table[level, unit, index, "leakage"] += cell["leakage"]
    return table


def leakage_by_vt(cells, modules, args):
    """Standard-cell leakage in watts and cell counts, by level and threshold voltage."""
    leakage, counts = defaultdict(float), Counter()
    for cell in cells:
        level, _, name = locate(unescape(cell["name"]), modules[args.top], args)
        if name not in modules[level].instances:
            raise Failure(f"the timer reported a cell {cell['name']} that is not in the netlists")
        master = modules[level].instances[name][0]
        if master in modules or master.startswith("fakeregfile"):
            continue
        vt = VT_SUFFIX.search(master)
        if not vt:
            raise Failure(f"the threshold voltage of {cell['name']} can't be read from its cell name {master}")
        leakage[level, vt.group(1)] += cell["leakage"]
        # Tap cells are left out of the counts, as the gating and threshold check leaves them out.
        if not master.startswith("TAPCELL"):
            counts[level, vt.group(1)] += 1
    return leakage, counts


# OPEN ITEMS
def read_pending(path):
    """Reasons by key from the list of open items. A missing list is an empty one."""
    if not path.exists():
        return {}
    rows = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = line.split(None, 1)
        if len(fields) < 2:
            raise Failure(f"{path} line {number} gives {fields[0]} without a reason")
        if fields[0] in rows:
            raise Failure(f"{path} lists {fields[0]} twice")
        rows[fields[0]] = fields[1].strip()
    return rows


def judge(ratios, pending):
    """pass, OPEN or FAIL for each limited load, from its ratio and the open items."""
    verdicts = {}
    for load, limit in LIMITS.items():
        listed = f"power_{load}" in pending
        if ratios[load] <= limit:
            verdicts[load] = "FAIL" if listed else "pass"
        else:
            verdicts[load] = "OPEN" if listed else "FAIL"
    return verdicts


# TABLES
def unit_order(args):
    tile = [unit for _, unit in TILE_UNITS] + ["other"]
    top = [unit for _, unit in TOP_UNITS] + ["other"]
    return [(args.tile, unit) for unit in tile] + [(args.top, unit) for unit in top]


def write_breakdown(path, tables, args):
    indices = sorted({key[2] for table in tables.values() for key in table if key[2] is not None})
    with open(path, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["corner", "load", "level", "unit", "tile"]
                        + [f"{c.replace(' ', '_')}_mW" for c in CATEGORIES] + ["total_mW"])
        for (corner, load), table in tables.items():
            for level, unit in unit_order(args):
                for index in ([None] if level == args.top else ["all"] + indices):
                    values = [sum(value for (lv, un, ix, ca), value in table.items()
                                  if lv == level and un == unit and ca == category
                                  and (index == "all" or ix == index)) for category in CATEGORIES]
                    writer.writerow([corner, load, level, unit, "" if index is None else index]
                                    + [f"{1e3 * value:.5f}" for value in values] + [f"{1e3 * sum(values):.5f}"])


def write_leakage(path, thresholds, args):
    with open(path, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["corner", "load", "level", "vt", "cells", "leakage_mW"])
        for (corner, load), (leakage, counts) in thresholds.items():
            for level in (args.tile, args.top):
                for vt in VTS:
                    writer.writerow([corner, load, level, vt, counts[level, vt], f"{1e3 * leakage[level, vt]:.5f}"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", default="dtf_tile")
    parser.add_argument("--top", default="rainy_dtf")
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--tile-spef", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--corners", nargs="+", default=["SS"], help="library corners, the first of them judged")
    parser.add_argument("--pending", type=pathlib.Path, default=pathlib.Path("signoff/pending"),
                        help="list of open items, whose keys power_partial and power_idle excuse a miss")
    parser.add_argument("--periods", type=int, default=6, help="event periods of 630 cycles in the window")
    parser.add_argument("--rtl", nargs="+", required=True, help="RTL and testbench, run for each load's window")
    parser.add_argument("--models", nargs="+", default=[])
    parser.add_argument("--bench", required=True)
    parser.add_argument("--simulator", required=True, help="command that compiles and runs the testbench")
    parser.add_argument("--activity", required=True, help="options that write SAIF to {saif} from {start_ps}")
    parser.add_argument("--timer", required=True, help="command that runs a Tcl script of timing commands")
    parser.add_argument("--work", required=True, type=pathlib.Path)
    args = parser.parse_args()
    if args.periods < 1:
        parser.error("--periods must be at least 1")
    if len(set(args.corners)) != len(args.corners):
        parser.error("--corners names a corner twice")
    args.work.mkdir(parents=True, exist_ok=True)
    simulator = shlex.split(args.simulator)
    plus = ["+seed=1", "+period_ns=0.7127", f"+power_periods={args.periods}"]

    try:
        pending = read_pending(args.pending)

        # WINDOWS
        windows = {}
        for load in LOADS:
            log = args.work / f"{load}_rtl.log"
            text = run(simulator + args.rtl + args.models + [f"+test={load}"] + plus, log)
            if not bench_passed(text):
                raise Failure(f"the {load} run failed on the RTL, see {log}")
            windows[load] = read_window(text, load, args.periods, log)
        lengths = {load: window["to_ps"] - window["from_ps"] for load, (_, window) in windows.items()}
        if len(set(lengths.values())) != 1:
            spans = ", ".join(f"{load} {length} ps" for load, length in lengths.items())
            raise Failure(f"the windows of the three loads differ in length: {spans}")

        # NETLIST RUNS
        # Each load is simulated once, and every corner reads the same activity.
        modules = netlist.read(args.tile_netlist) | netlist.read(args.top_netlist)
        levels = {args.top: attribute(modules[args.top], modules, TOP_UNITS),
                  args.tile: attribute(modules[args.tile], modules, TILE_UNITS)}
        figures, tables, thresholds = {}, {}, {}
        for load in LOADS:
            line, window = windows[load]
            saif = args.work / f"{load}.saif"
            saif.unlink(missing_ok=True)
            log = args.work / f"{load}.log"
            activity = shlex.split(args.activity.format(saif=saif, start_ps=window["from_ps"]))
            sources = [args.tile_netlist, args.top_netlist] + args.models + [args.bench]
            text = run(simulator + activity + sources + [f"+test={load}"] + plus, log)
            if not bench_passed(text):
                raise Failure(f"the {load} run failed on the netlist, see {log}")
            if read_window(text, load, args.periods, log)[0] != line:
                raise Failure(f"the {load} window on the netlist differs from the RTL's, see {log}")
            duration, scopes = read_saif(saif)
            if duration != lengths[load]:
                raise Failure(f"{saif} lasts {duration} ps where the window lasts {lengths[load]} ps")
            pins = args.work / f"{load}_pins.saif"
            written = write_pin_saif(pins, duration, scopes, args.top, modules)

            # CORNERS
            for corner in args.corners:
                figure, cells = power(args, pins, load, corner)
                if figure["annotated"] < 0.95 * written:
                    raise Failure(f"only {figure['annotated']} of {written} cell pins took their activity "
                                  f"at {load}, {corner}")
                table = breakdown(cells, modules, levels, args)
                units = sum(table.values())
                if abs(units - figure["cells"]) > 0.005 * figure["cells"]:
                    raise Failure(f"the units of {load} at {corner} sum to {1e3 * units:.3f} mW where the "
                                  f"standard cells take {1e3 * figure['cells']:.3f} mW")
                leakage, counts = leakage_by_vt(cells, modules, args)
                if abs(sum(leakage.values()) - figure["leakage"]) > 0.005 * figure["leakage"]:
                    raise Failure(f"the threshold voltages of {load} at {corner} leak "
                                  f"{1e3 * sum(leakage.values()):.3f} mW where the standard cells leak "
                                  f"{1e3 * figure['leakage']:.3f} mW")
                figures[corner, load] = figure | {"written": written}
                tables[corner, load] = table
                thresholds[corner, load] = (leakage, counts)
        if len({tuple(sorted(counts.items())) for _, counts in thresholds.values()}) != 1:
            raise Failure("the timer listed different cells in different runs")
        write_breakdown(args.work / "breakdown.csv", tables, args)
        write_leakage(args.work / "leakage_vt.csv", thresholds, args)
    except (Failure, OSError, ValueError, KeyError, AttributeError) as error:
        print(f"FAIL power: {error}")
        sys.exit(2)

    # RESULTS
    columns = [(corner, load) for corner in args.corners for load in LOADS]
    window = windows["full"][1]
    print(f"window of {lengths['full'] / 1000:.1f} ns, {window['cycles']} cycles or {window['periods']} periods "
          f"of {EVENT_CYCLES} cycles, in every load")
    print(f"netlists {args.tile_netlist} and {args.top_netlist}, parasitics {args.tile_spef} and {args.top_spef}")
    print(f"{'corner':8}{'load':10}{'from ns':>9}{'cells mW':>10}{'leakage mW':>12}{'SRAMs mW*':>11}"
          f"{'total mW':>10}{'pins':>18}")
    for corner, load in columns:
        figure = figures[corner, load]
        print(f"{corner:8}{load:10}{windows[load][1]['from_ps'] / 1000:9.1f}{1e3 * figure['cells']:10.3f}"
              f"{1e3 * figure['leakage']:12.3f}{1e3 * figure['macro']:11.3f}{1e3 * figure['total']:10.3f}"
              f"{figure['annotated']:>10} of {figure['written']:<7}")
    print("* SRAM power rests on the SRAM's typical-only view, which serves every corner, and is an estimate")

    # BREAKDOWN
    heading = "".join(f"{corner + ' ' + load:>12}" for corner, load in columns)
    print(f"\nstandard-cell power by unit, mW, tile units summed over the tiles ({args.work / 'breakdown.csv'})")
    print(f"{'':28}{heading}")
    for level, unit in unit_order(args):
        values = [sum(v for (lv, un, _, _), v in tables[column].items() if lv == level and un == unit)
                  for column in columns]
        label = f"{'tile' if level == args.tile else 'top'} {unit}"
        print(f"{label:28}" + "".join(f"{1e3 * v:12.3f}" for v in values))
    for category in CATEGORIES:
        values = [sum(v for (_, _, _, ca), v in tables[column].items() if ca == category) for column in columns]
        print(f"{category:28}" + "".join(f"{1e3 * v:12.3f}" for v in values))
    print(f"{'sum of units':28}" + "".join(f"{1e3 * sum(tables[column].values()):12.3f}" for column in columns))

    indices = sorted({key[2] for key in tables[columns[0]] if key[2] is not None})
    print(f"\n{'standard cells by tile, mW':28}" + "".join(f"{index:>8}" for index in indices))
    for corner, load in columns:
        per_tile = [sum(v for (_, _, ix, _), v in tables[corner, load].items() if ix == index) for index in indices]
        print(f"{corner + ' ' + load:28}" + "".join(f"{1e3 * v:8.3f}" for v in per_tile))

    # THRESHOLD VOLTAGES
    counts = thresholds[columns[0]][1]
    print(f"\nleakage by threshold voltage, mW, and cells, tile rows summed over the tiles "
          f"({args.work / 'leakage_vt.csv'})")
    print(f"{'level':8}{'Vt':4}{'cells':>8}{heading}")
    for level in (args.tile, args.top):
        for vt in VTS:
            values = [thresholds[column][0][level, vt] for column in columns]
            print(f"{'tile' if level == args.tile else 'top':8}{vt:4}{counts[level, vt]:8}"
                  + "".join(f"{1e3 * v:12.3f}" for v in values))
    print(f"{'total':12}{sum(counts.values()):8}"
          + "".join(f"{1e3 * sum(thresholds[column][0].values()):12.3f}" for column in columns))
    print()

    # JUDGEMENT
    ratios = {corner: {load: figures[corner, load]["cells"] / figures[corner, "full"]["cells"] for load in LIMITS}
              for corner in args.corners}
    judged = args.corners[0]
    verdicts = judge(ratios[judged], pending)
    for load, limit in LIMITS.items():
        key, ratio = f"power_{load}", ratios[judged][load]
        if verdicts[load] == "OPEN":
            note = f", listed as {key} in {args.pending}"
        elif verdicts[load] == "FAIL" and ratio <= limit:
            note = f", but {key} still stands in {args.pending} and must be removed"
        elif verdicts[load] == "FAIL":
            note = f", and {key} is not listed in {args.pending}"
        else:
            note = ""
        beside = "".join(f" ({corner} {ratios[corner][load]:.1%}, not judged)" for corner in args.corners[1:])
        print(f"{verdicts[load]:4}  {load} at {judged}: standard cells at {ratio:.1%} of full load, "
              f"at most {limit:.0%}{note}{beside}")
    verdict = "FAIL" if "FAIL" in verdicts.values() else "OPEN" if "OPEN" in verdicts.values() else "PASS"
    beside = "".join(f" ({corner} {1e3 * figures[corner, 'full']['cells']:.2f} mW, "
                     + " and ".join(f"{ratios[corner][load]:.1%}" for load in LIMITS) + ", not judged)"
                     for corner in args.corners[1:])
    print(f"{verdict} power at {judged}: full load {1e3 * figures[judged, 'full']['cells']:.2f} mW in standard "
          f"cells, partial {ratios[judged]['partial']:.1%} and idle {ratios[judged]['idle']:.1%} of it{beside}, "
          f"SRAM power rests on its typical-only view and is an estimate")
    sys.exit(1 if verdict == "FAIL" else 0)


if __name__ == "__main__":
    main()
