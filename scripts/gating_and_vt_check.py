#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import netlist  # noqa: E402

GATED_SHARE_MIN = 0.90
SLVT_SHARE_MAX = 0.35


def is_flop(master):
    return re.match(r"(SDF|DFF)", master) is not None


def is_cell(master):
    return "_ASAP7_75t_" in master and not master.startswith("TAPCELL")


def count(module):
    """Flip-flops behind a working clock gate, flip-flops, SLVT cells and cells of one level."""
    _, drivers = netlist.loads_by_net(module, {})
    tied_high = {pins["H"] for master, pins in module.instances.values() if master.startswith("TIEHI")}
    tied_high.add("1'b1")

    def gated(net):
        for _ in range(256):
            driver = drivers.get(net)
            if not driver:
                return False
            master, pins = module.instances[driver[0][0]]
            if master.startswith("ICG"):
                if pins.get("ENA") not in tied_high:
                    return True
                net = pins.get("CLK")
            elif re.match(r"(BUF|INV|CKINV|HB)", master):
                net = pins.get("A")
            else:
                return False
        return False

    flops = [pins.get("CLK") for master, pins in module.instances.values() if is_flop(master)]
    cells = [master for master, _ in module.instances.values() if is_cell(master)]
    return (sum(gated(net) for net in flops), len(flops),
            sum(master.endswith("_SL") for master in cells), len(cells))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", required=True, help="netlist of the hardened tile")
    parser.add_argument("--top", required=True, help="netlist of the top, which instantiates the tile")
    args = parser.parse_args()

    try:
        tile = next(iter(netlist.read(args.tile).values()))
        top = next(iter(netlist.read(args.top).values()))
        copies = sum(master == tile.name for master, _ in top.instances.values())
        if copies == 0:
            raise ValueError(f"{args.top} has no {tile.name}")
        figures = {tile.name: count(tile), top.name: count(top)}
    except (OSError, ValueError, KeyError, StopIteration) as error:
        print(f"FAIL gating and thresholds: the check could not run: {error!r}")
        sys.exit(2)

    figures["macro"] = tuple(copies * t + o for t, o in zip(figures[tile.name], figures[top.name]))
    failed = 0
    for name, (gated, flops, slvt, cells) in figures.items():
        gated_share, slvt_share = gated / flops, slvt / cells
        good = gated_share >= GATED_SHARE_MIN and slvt_share <= SLVT_SHARE_MAX
        failed += not good
        scope = f"{name} ({copies} tiles and the top)" if name == "macro" else name
        print(f"{'pass' if good else 'FAIL'}  {scope}: {gated} of {flops} flip-flops gated ({gated_share:.1%}), "
              f"{slvt} of {cells} cells SLVT ({slvt_share:.1%})")
    gated, flops, slvt, cells = figures["macro"]
    print(f"{'FAIL' if failed else 'PASS'} gating and thresholds: {gated / flops:.1%} of flip-flops gated "
          f"(at least {GATED_SHARE_MIN:.0%}), {slvt / cells:.1%} of cells SLVT (at most {SLVT_SHARE_MAX:.0%}) "
          f"over the macro, from {args.tile} and {args.top}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
