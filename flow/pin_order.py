#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

# Ports west to east. The stream is lane-major and every bus runs LSB first, inputs west of outputs.
ORDER = {
    "rainy_dtf": [
        "rst_n", "in_valid", "in_first", "in_last", "in_keep", "in_data",
        "ring_rst_n", "ring_clk", "ring_in", "ring_shift", "ring_update",
        "scan_en", "scan_in", "clk",
        "out_valid", "out_last", "out_drop", "out_data", "ring_out", "scan_out",
    ],
    # The tile has its SRAM in the south-east corner, so its write port ends the row there.
    "dtf_tile": [
        "res_data", "res_valid", "jet_done", "scan_out",
        "clk", "rst_n", "scan_en", "scan_in", "res_ack",
        "cfg_valid", "cfg_last", "cfg_addr", "cfg_data",
        "jet_valid", "jet_buffer", "jet_count", "jet_flags",
        "wr_en", "wr_addr", "wr_data",
    ],
}

DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([\w\s,]+);", re.M)


def ports(netlist, top):
    text = pathlib.Path(netlist).read_text()
    start = re.search(rf"^module\s+{re.escape(top)}\b", text, re.M)
    if not start:
        sys.exit(f"pin_order.py: module {top} not in {netlist}")
    body = text[start.end():text.index("endmodule", start.end())]
    found = {}
    for direction, high, low, names in DECLARATION.findall(body):
        for name in (word.strip() for word in names.split(",")):
            if high:
                bits = range(min(int(high), int(low)), max(int(high), int(low)) + 1)
                found[name] = (direction, [f"{name}[{bit}]" for bit in bits])
            else:
                found[name] = (direction, [name])
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--level", required=True, choices=sorted(ORDER))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    found = ports(args.netlist, args.level)
    missing = sorted(set(found) - set(ORDER[args.level]))
    unknown = [name for name in ORDER[args.level] if name not in found]
    if missing or unknown:
        sys.exit(f"pin_order.py: ports without a place {missing}, places without a port {unknown}")

    lines = [f"# Written by flow/pin_order.py from the {args.level} netlist: port, direction, west to east."]
    for name in ORDER[args.level]:
        direction, bits = found[name]
        lines += [f"{bit} {direction}" for bit in bits]
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
