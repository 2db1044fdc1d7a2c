#!/usr/bin/env python3
import argparse
import os
import pathlib
import re
import shlex
import subprocess
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import netlist  # noqa: E402

LOADS = ("workload", "partial", "idle")
LIMITS = {"partial": 0.35, "idle": 0.15}
SCOPE = "rainy_dtf_tb/dut"
NET_LINE = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$")


class Failure(Exception):
    pass


def run(command, log, **options):
    with open(log, "w") as stream:
        status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, **options).returncode
    text = pathlib.Path(log).read_text()
    if status != 0:
        raise Failure(f"{command[0]} stopped with {status}, see {log}")
    return text


# ACTIVITY
def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def read_saif(path):
    """Toggle counts of each net, by scope, from a SAIF file that lists nets alone."""
    scopes, stack, in_net, duration = {}, [], False, None
    for line in open(path):
        line = line.strip()
        if line.startswith("(DURATION"):
            duration = line.split()[1].rstrip(")")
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
def power(args, saif, load):
    environment = dict(os.environ, POWER_CORNER=args.corner, POWER_TOP=args.top, POWER_TILE=args.tile,
                       POWER_TILE_NETLIST=args.tile_netlist, POWER_TOP_NETLIST=args.top_netlist,
                       POWER_SDC=args.sdc, POWER_TILE_SPEF=args.tile_spef, POWER_TOP_SPEF=args.top_spef,
                       POWER_SAIF=str(saif), POWER_SCOPE=SCOPE, POWER_REPORT=str(args.work / f"{load}.rpt"))
    text = run(shlex.split(args.timer) + ["scripts/power_report.tcl"], args.work / f"{load}_power.log",
               env=environment)
    annotated = re.search(r"Annotated (\d+) pin activities", text)
    bare = re.search(r"^Found (\d+) unannotated drivers", text, re.M)
    nets = re.search(r"^power nets (\d+)$", text, re.M)
    report = (args.work / f"{load}.rpt").read_text()
    rows = {row[0]: float(row[4]) for row in (line.split() for line in report.splitlines())
            if len(row) >= 5 and row[0] in ("Total", "Macro")}
    if not annotated or not bare or not nets or len(rows) != 2:
        raise Failure(f"no activity, parasitics or power found in {args.work / f'{load}_power.log'}")
    if int(bare.group(1)) > 0.01 * int(nets.group(1)):
        raise Failure(f"{bare.group(1)} of {nets.group(1)} nets have no parasitics at {load}")
    return rows["Total"], rows["Macro"], int(annotated.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", default="dtf_tile")
    parser.add_argument("--top", default="rainy_dtf")
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--tile-spef", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--corner", default="TT")
    parser.add_argument("--rtl", nargs="+", required=True, help="RTL and testbench, run once to find the window")
    parser.add_argument("--models", nargs="+", default=[])
    parser.add_argument("--bench", required=True)
    parser.add_argument("--simulator", required=True, help="command that compiles and runs the testbench")
    parser.add_argument("--activity", required=True, help="options that write SAIF to {saif} from {start_ps}")
    parser.add_argument("--timer", required=True, help="command that runs a Tcl script of timing commands")
    parser.add_argument("--work", required=True, type=pathlib.Path)
    args = parser.parse_args()
    args.work.mkdir(parents=True, exist_ok=True)

    try:
        # The window opens once the testbench has reset and configured the macro, which takes the
        # same time in all three runs. The workload's RTL run tells when that is.
        plus = ["+seed=1", "+period_ns=0.7127"]
        text = run(shlex.split(args.simulator) + args.rtl + args.models + ["+test=workload"] + plus,
                   args.work / "window.log")
        window = re.search(r"^workload: load from ([\d.]+) ns", text, re.M)
        if not window:
            raise Failure(f"the workload run gave no load window, see {args.work / 'window.log'}")
        start_ps = round(float(window.group(1)) * 1000)

        modules = netlist.read(args.tile_netlist) | netlist.read(args.top_netlist)
        figures = {}
        for load in LOADS:
            saif = args.work / f"{load}.saif"
            activity = shlex.split(args.activity.format(saif=saif, start_ps=start_ps))
            sources = [args.tile_netlist, args.top_netlist] + args.models + [args.bench]
            text = run(shlex.split(args.simulator) + activity + sources + [f"+test={load}"] + plus,
                       args.work / f"{load}.log")
            if not re.search(r"^BENCH PASS$", text, re.M) or "BENCH FAIL" in text:
                raise Failure(f"the {load} run failed on the netlist, see {args.work / f'{load}.log'}")
            duration, scopes = read_saif(saif)
            written = write_pin_saif(args.work / f"{load}_pins.saif", duration, scopes, args.top, modules)
            total, macro, annotated = power(args, args.work / f"{load}_pins.saif", load)
            if annotated < 0.95 * written:
                raise Failure(f"only {annotated} of {written} cell pins took their activity at {load}")
            figures[load] = (total, macro, annotated, written, int(duration) / 1000)
    except (Failure, OSError, ValueError, KeyError) as error:
        print(f"FAIL power: the report could not be made: {error}")
        sys.exit(2)

    # RESULTS
    print(f"window from {start_ps / 1000:.1f} ns to the end of each run, at {args.corner}, netlists "
          f"{args.tile_netlist} and {args.top_netlist}, parasitics {args.tile_spef} and {args.top_spef}")
    print(f"{'load':10} {'window ns':>10} {'cells mW':>9} {'SRAMs mW':>9} {'total mW':>9} {'pins':>16}")
    for load, (total, macro, annotated, written, length) in figures.items():
        print(f"{load:10} {length:10.1f} {1e3 * (total - macro):9.3f} {1e3 * macro:9.3f} {1e3 * total:9.3f} "
              f"{annotated:>7} of {written:<7}")
    full = figures["workload"][0] - figures["workload"][1]
    failed = 0
    for load, limit in LIMITS.items():
        ratio = (figures[load][0] - figures[load][1]) / full
        failed += ratio > limit
        print(f"{'pass' if ratio <= limit else 'FAIL'}  {load}: standard cells at {ratio:.1%} of full load, "
              f"at most {limit:.0%}")
    ratios = ", ".join(f"{load} {(figures[load][0] - figures[load][1]) / full:.1%}" for load in LIMITS)
    print(f"{'FAIL' if failed else 'PASS'} power: full load {1e3 * full:.2f} mW in standard cells, {ratios} "
          f"of it (SRAM power rests on its typical-only view and is an estimate)")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
