#!/usr/bin/env python3
import argparse
import pathlib
import re
import shlex
import subprocess
import sys

BENCH = pathlib.Path(__file__).resolve().parent / "four_state_bench.sv"
JETS = 8


def simulate(name, sources, simulator, work):
    """One run of the bench from X. Returns its unknown samples, results, drops and cycles."""
    folder = pathlib.Path(work) / name
    folder.mkdir(parents=True, exist_ok=True)
    files = [str(BENCH)] + [str(pathlib.Path(source).resolve()) for source in sources]
    log = folder / "simulation.log"
    with open(log, "w") as stream:
        run = subprocess.run(shlex.split(simulator) + files, cwd=folder, stdout=stream, stderr=subprocess.STDOUT)
    text = log.read_text()
    summary = re.search(r"^FOUR-STATE unknown (\d+) results (\d+) drops (\d+) cycles (\d+)$", text, re.M)
    if run.returncode != 0 or not summary:
        raise RuntimeError(f"{name}: the simulator stopped with {run.returncode} and no summary, see {log}")
    first = re.findall(r"^unknown .*$", text, re.M)[:3]
    return tuple(map(int, summary.groups())), first


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--netlist", nargs="+", required=True, help="the tile's netlist, then the top's")
    parser.add_argument("--models", nargs="+", default=[])
    parser.add_argument("--simulator", required=True, help="command that compiles and runs the bench")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    failed = 0
    for name, sources in (("rtl", args.rtl), ("netlist", args.netlist)):
        try:
            (unknown, results, drops, cycles), first = simulate(name, sources + args.models, args.simulator, args.work)
        except (OSError, RuntimeError) as error:
            print(f"FAIL  four-state {name}: the check could not run: {error}")
            failed += 1
            continue
        good = unknown == 0 and results == JETS and drops == 0
        failed += not good
        print(f"{'pass' if good else 'FAIL'}  {name}: {unknown} unknown samples of the control outputs in {cycles} "
              f"cycles after reset, {results} of {JETS} results, {drops} refused events")
        for line in first:
            print(f"      {line}")
    print(f"{'FAIL' if failed else 'PASS'} four-state: control outputs of the top and the tiles known after reset "
          f"in the RTL and in {' and '.join(args.netlist)}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
