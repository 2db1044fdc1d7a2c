#!/usr/bin/env python3
import argparse
import pathlib
import random
import re
import shlex
import subprocess
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "flow"))
import netlist  # noqa: E402
import settings  # noqa: E402

PERIOD_NS = 10.0
BENCH = "scan_bench"


class Failure(Exception):
    pass


# CHAINS FROM THE NETLIST
def trace(module, blocks, loads, scan_in):
    """Stages and inversions from a scan input to the output that it reaches."""
    net, parity, stages, through = scan_in, 0, 0, []
    flops, visited = set(), set()
    while True:
        found, pending, seen = [], [(net, parity)], set()
        while pending:
            net, parity = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net.startswith("scan_out") and module.ports.get(net) == "output":
                found.append(("port", net, None, parity))
            for inst, pin in loads.get(net, []):
                master, pins = module.instances[inst]
                if re.match(r"(BUF|HB|INV|CKINV)", master) and "Y" in pins:
                    pending.append((pins["Y"], parity ^ bool(re.match(r"(INV|CKINV)", master))))
                elif master.startswith("SDFH") and pin == "SI":
                    found.append(("flop", inst, pins.get("QN"), parity ^ 1))
                elif master in blocks and pin.startswith("scan_in"):
                    found.append(("block", inst, pins.get(pin.replace("scan_in", "scan_out")), parity))
        if len(found) != 1:
            places = ", ".join(name for _, name, _, _ in found) or "nothing"
            raise Failure(f"{scan_in} splits or stops after {stages} stages at {places}")
        kind, name, net, parity = found[0]
        if kind == "port":
            return name, stages, parity, through, flops
        if (name, net) in visited or net is None:
            raise Failure(f"{scan_in} loops or ends at {name}")
        visited.add((name, net))
        stages += 1
        if kind == "flop":
            flops.add(name)
        else:
            through.append(name)


def chain_clocks(level):
    chains = settings.read(f"flow/{level}_settings.tcl")["scan_chains"]
    return {spec.split()[2] for spec in re.findall(r"\{([^{}]*)\}", chains)}


# SIMULATION
def ports(module):
    """Each port of a module once, as (name, direction, width declaration)."""
    names = sorted({re.sub(r"\[\d+\]$", "", bit) for bit in module.ports})
    return [(name, module.ports.get(name) or module.ports[f"{name}[0]"],
             "[{}:{}] ".format(*module.widths[name]) if name in module.widths else "") for name in names]


def stub(block, clock):
    """A block as one register a chain, so that the top's wiring to it is shifted too."""
    declarations = [f"  {'output reg' if name == 'scan_out' else direction} {width}{name}"
                    for name, direction, width in ports(block)]
    lines = [f"module {block.name} (", ",\n".join(declarations), ");",
             f"  always @(posedge {clock}) scan_out <= scan_in;"]
    lines += [f"  assign {name} = 0;" for name, direction, _ in ports(block)
              if direction == "output" and name != "scan_out"]
    return "\n".join(lines + ["endmodule", ""])


def bench(module, clocks, width, cycles):
    connections = []
    for name, direction, _ in ports(module):
        if name in clocks:
            connections.append(f".{name}(clock)")
        elif name in ("scan_en", "scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif direction == "input":
            connections.append(f".{name}('0)")
    return f"""`timescale 1ns/1ps
module {BENCH};
  reg clock = 0;
  reg scan_en = 1;
  reg [{width - 1}:0] scan_in;
  wire [{width - 1}:0] scan_out;
  reg [{width - 1}:0] pattern [0:{cycles - 1}];
  integer cycle, log;

  {module.name} dut ({", ".join(connections)});

  initial begin
    $readmemb("pattern.mem", pattern);
    log = $fopen("shift.out", "w");
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      scan_in = pattern[cycle];
      #{PERIOD_NS / 4} $fdisplay(log, "%b", scan_out);
      #{PERIOD_NS / 4} clock = 1;
      #{PERIOD_NS / 2} clock = 0;
    end
    $fclose(log);
    $finish;
  end
endmodule
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--block", action="append", default=[], help="netlist of a hardened block, run as a stub")
    parser.add_argument("--models", nargs="+", default=[])
    parser.add_argument("--simulator", required=True, help="command that compiles and runs the bench")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    try:
        blocks = {}
        for path in args.block:
            blocks.update(netlist.read(path))
        module = netlist.read(args.netlist)[args.level]
        clocks = chain_clocks(args.level)
        loads, _ = netlist.loads_by_net(module, blocks)
        width = 1 + max(int(re.search(r"\d+", bit).group()) for bit in module.ports if bit.startswith("scan_in"))
        chains = []
        for index in range(width):
            end, stages, parity, through, flops = trace(module, blocks, loads, f"scan_in[{index}]")
            if end != f"scan_out[{index}]":
                raise Failure(f"scan_in[{index}] reaches {end}")
            chains.append((index, stages, parity, through, flops))

        # One pattern a chain, as long as the longest chain, then as many cycles again to unload.
        work = pathlib.Path(args.work)
        work.mkdir(parents=True, exist_ok=True)
        longest = max(stages for _, stages, _, _, _ in chains)
        cycles = 2 * longest + 2
        draw = random.Random(1)
        pattern = [[draw.getrandbits(1) for _ in range(width)] for _ in range(longest)]
        pattern += [[0] * width] * (cycles - longest)
        (work / "pattern.mem").write_text("".join("".join(map(str, reversed(row))) + "\n" for row in pattern))
        stubs = "".join(stub(block, *chain_clocks(name)) for name, block in blocks.items())
        (work / "bench.sv").write_text(bench(module, clocks, width, cycles) + stubs)
        (work / "shift.out").unlink(missing_ok=True)
        files = ["bench.sv"] + [str(pathlib.Path(path).resolve()) for path in [args.netlist] + args.models]
        with open(work / "simulation.log", "w") as log:
            run = subprocess.run(shlex.split(args.simulator) + files, cwd=work, stdout=log, stderr=subprocess.STDOUT)
        if run.returncode != 0:
            raise Failure(f"the simulator stopped with {run.returncode}, see {work / 'simulation.log'}")
        observed = (work / "shift.out").read_text().split()
        if len(observed) != cycles:
            raise Failure(f"{len(observed)} of {cycles} cycles were recorded")
    except (Failure, OSError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL scan shift {args.level}: the check could not run: {error}")
        sys.exit(2)

    # COMPARISON
    failed = 0
    arrived_total = bits_total = 0
    for index, stages, parity, through, flops in chains:
        arrived = 0
        for bit in range(longest):
            seen = observed[bit + stages][width - 1 - index]
            arrived += seen == str(pattern[bit][index] ^ parity)
        arrived_total += arrived
        bits_total += longest
        failed += arrived != longest
        path = f"through the stub of {', '.join(through)}" if through else f"{len(flops)} flip-flops"
        print(f"{'pass' if arrived == longest else 'FAIL'}  chain {index}: {path}, "
              f"{'inverting' if parity else 'not inverting'}, {arrived} of {longest} bits arrived")
    on_chains = sum(len(flops) for _, _, _, _, flops in chains)
    scan_flops = sum(1 for master, _ in module.instances.values() if master.startswith("SDFH"))
    failed += on_chains != scan_flops
    verdict = "FAIL" if failed else "PASS"
    print(f"{verdict} scan shift {args.level}: {width} chains at {1000 / PERIOD_NS:.0f} MHz, "
          f"{arrived_total} of {bits_total} bits arrived, {on_chains} of {scan_flops} scan flip-flops shifted")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
