#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--ports", nargs="*", default=[], help="outputs that become wires")
    parser.add_argument("--cells", nargs="*", default=[], help="cells without pins that are left out")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    header = re.compile(r"^module\s+%s\s*\((.*?)\);" % re.escape(args.top), re.M | re.S)
    match = header.search(text)
    if not match:
        sys.exit(f"strip_netlist.py: no module {args.top} in {args.netlist}")
    start = match.start()
    end = text.index("endmodule", start)
    before, body, after = text[:start], text[start:end], text[end:]

    # PORTS
    names = [name.strip() for name in match.group(1).split(",")]
    missing = set(args.ports) - set(names)
    if missing:
        sys.exit(f"strip_netlist.py: {args.top} has no port {' '.join(sorted(missing))}")
    kept = ",\n    ".join(name for name in names if name not in args.ports)
    body = body[:match.start(1) - start] + kept + body[match.end(1) - start:]

    # The cells that drive a removed output stay, on a wire that nothing reads.
    for port in args.ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port), re.M)
        body, count = declaration.subn(r"\1wire\2%s;" % port, body)
        if count != 1:
            sys.exit(f"strip_netlist.py: no single output declaration of {port} in {args.top}")

    # CELLS WITHOUT PINS
    for cell in args.cells:
        instance = re.compile(r"^\s*%s\s+\S+\s*\(\s*\)\s*;\n" % re.escape(cell), re.M)
        body, count = instance.subn("", body)
        print(f"strip_netlist.py: {count} instances of {cell} left out")

    with open(args.out, "w") as out:
        out.write(before + body + after)


if __name__ == "__main__":
    main()
