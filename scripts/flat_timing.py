#!/usr/bin/env python3
import argparse
import os
import pathlib
import re
import shlex
import subprocess
import sys

# Setup is judged at SS, hold at both corners.
CORNERS = {"SS": ("setup", "hold"), "FF": ("hold",)}
UNANNOTATED_SHARE = 0.01


def session(args, corner):
    """One timer session at one corner. Returns its worst and total negative slacks in ps."""
    report = args.work / f"{corner}.rpt"
    environment = dict(os.environ, FLAT_CORNER=corner, FLAT_TOP=args.top, FLAT_TILE=args.tile,
                       FLAT_TILE_NETLIST=args.tile_netlist, FLAT_TOP_NETLIST=args.top_netlist,
                       FLAT_TILE_SPEF=args.tile_spef.format(corner=corner),
                       FLAT_TOP_SPEF=args.top_spef.format(corner=corner),
                       FLAT_SDC=args.sdc, FLAT_PROPAGATED="0" if args.ideal_clocks else "1",
                       FLAT_REPORT=str(report))
    for name in ("FLAT_TILE_NETLIST", "FLAT_TOP_NETLIST", "FLAT_TILE_SPEF", "FLAT_TOP_SPEF", "FLAT_SDC"):
        if not pathlib.Path(environment[name]).is_file():
            raise FileNotFoundError(f"no file {environment[name]}")
    log = args.work / f"{corner}.log"
    with open(log, "w") as stream:
        status = subprocess.run(shlex.split(args.timer) + ["scripts/flat_timing.tcl"], env=environment,
                                stdout=stream, stderr=subprocess.STDOUT).returncode
    text = log.read_text()
    figures = dict(re.findall(r"^flat (\w+) (\S+)$", text, re.M))
    wanted = ("copies", "nets", "setup_wns", "setup_tns", "hold_wns", "hold_tns")
    bare = re.search(r"^Found (\d+) unannotated drivers", text, re.M)
    if status != 0 or not bare or any(name not in figures for name in wanted):
        raise RuntimeError(f"the {corner} session stopped with {status} before its figures, see {log}")

    # A SPEF from another version of a netlist leaves most nets bare, and timing then looks good.
    if int(bare.group(1)) > UNANNOTATED_SHARE * float(figures["nets"]):
        raise RuntimeError(f"{bare.group(1)} of {figures['nets']} nets have no parasitics, see {log}")
    return {name: float(figures[name]) for name in wanted}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", default="dtf_tile")
    parser.add_argument("--top", default="rainy_dtf")
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--tile-spef", required=True, help="may hold {corner}, which becomes SS or FF")
    parser.add_argument("--top-spef", required=True, help="may hold {corner}, which becomes SS or FF")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--ideal-clocks", action="store_true", help="for netlists without a clock tree")
    parser.add_argument("--timer", required=True, help="command that runs a Tcl script of timing commands")
    parser.add_argument("--work", required=True, type=pathlib.Path)
    args = parser.parse_args()
    args.work.mkdir(parents=True, exist_ok=True)

    failed = 0
    worst = {}
    for corner, checks in CORNERS.items():
        try:
            figures = session(args, corner)
        except (OSError, RuntimeError) as error:
            print(f"FAIL  {corner}: the session could not run: {error}")
            failed += 1
            continue
        for check in checks:
            wns, tns = figures[f"{check}_wns"], figures[f"{check}_tns"]
            worst[f"{check} {corner}"] = wns
            failed += wns < 0
            print(f"{'pass' if wns >= 0 else 'FAIL'}  {check} at {corner}: WNS {wns:+.2f} ps, TNS {tns:.2f} ps "
                  f"with {figures['copies']:.0f} tiles")
    clocks = "ideal clocks" if args.ideal_clocks else "propagated clocks"
    summary = ", ".join(f"{name} {wns:+.2f} ps" for name, wns in worst.items())
    print(f"{'FAIL' if failed else 'PASS'} flat timing: {summary or 'no figures'} ({clocks}, "
          f"{args.tile_netlist} and {args.top_netlist}, {args.tile_spef} and {args.top_spef})")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
