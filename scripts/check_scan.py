#!/usr/bin/env python3
import argparse
import pathlib
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import check_floorplan as floorplan  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Traces the scan chains of a DEF after the clock tree and repair.")
    parser.add_argument("--level", required=True, choices=("dtf_tile", "rainy_dtf"))
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()
    result = floorplan.Checks()
    try:
        flow, cells, design, pin_nets = floorplan.load(args.level, args.def_file)
        floorplan.scan_chains(result, args.level, flow, cells, design, pin_nets)
    except (floorplan.Failure, OSError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL  {args.level}: the check could not run: {error!r}")
        sys.exit(2)
    print(f"{args.level}: {'FAIL, ' + str(result.failed) + ' checks' if result.failed else 'every chain is whole'}")
    sys.exit(1 if result.failed else 0)


if __name__ == "__main__":
    main()
