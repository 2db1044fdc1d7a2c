#!/usr/bin/env python3
import argparse
import csv
import pathlib
import statistics
import sys

LIMIT_PCT = 2.5


def worst_drops(folder, supply):
    """The worst static drop of each rail of one level, in volts, from the sign-off voltage files."""
    files = sorted(pathlib.Path(folder).glob("*.voltage.csv"))
    if not files:
        raise FileNotFoundError(f"no voltage files in {folder}")
    drops = {}
    for path in files:
        with open(path) as stream:
            volts = [float(row["Voltage"]) for row in csv.DictReader(stream) if row.get("Instance", "").strip()]
        if not volts:
            raise ValueError(f"{path} has no voltage at any cell pin")
        nominal = supply if statistics.median(volts) > supply / 2 else 0.0
        drops[path.name.removesuffix(".voltage.csv")] = max(abs(value - nominal) for value in volts)
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", required=True, help="folder of the tile's voltage files")
    parser.add_argument("--top", required=True, help="folder of the top's voltage files")
    parser.add_argument("--supply", type=float, required=True, help="supply of the analysed corner in volts")
    args = parser.parse_args()

    try:
        tile = worst_drops(args.tile, args.supply)
        top = worst_drops(args.top, args.supply)
        if tile.keys() != top.keys():
            raise ValueError(f"the levels have different rails: {sorted(tile)} and {sorted(top)}")
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL static IR drop: the check could not run: {error}")
        sys.exit(2)

    # Each level's own limit is judged by sign-off. Here only their sum is held to the budget.
    failed = 0
    for rail in sorted(tile):
        total = 100 * (tile[rail] + top[rail]) / args.supply
        failed += total > LIMIT_PCT
        print(f"{'pass' if total <= LIMIT_PCT else 'FAIL'}  {rail}: tile {1e3 * tile[rail]:.2f} mV "
              f"+ top {1e3 * top[rail]:.2f} mV = {total:.2f}% of {args.supply:g} V")
    worst = max(100 * (tile[rail] + top[rail]) / args.supply for rail in tile)
    print(f"{'FAIL' if failed else 'PASS'} static IR drop: worst rail {worst:.2f}% of the supply for tile and top "
          f"together (at most {LIMIT_PCT}%), from {args.tile} and {args.top}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
