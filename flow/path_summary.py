#!/usr/bin/env python3
import pathlib
import re
import sys

# Stage lines carry a fanout, a delay, a time, an edge and an output pin with its cell.
STAGE = re.compile(r"^\s+\d+\s+-?[\d.]+\s+-?[\d.]+ [v^] (\S+) \((\S+)\)\s*$", re.M)


def paths(text):
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        slack = re.search(r"(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block)
        stages = STAGE.findall(block.split("data arrival time")[0])
        if not slack or not stages:
            raise ValueError(f"cannot read the path from {start}")
        yield start, end, len(stages) - 1, float(slack.group(1))


def main():
    print(f"{'unit':10} {'slack':>7} {'stages':>6}  start -> end")
    for name in sys.argv[1:]:
        path = pathlib.Path(name)
        unit = path.stem.replace("place_unit_", "")
        for start, end, stages, slack in paths(path.read_text()):
            print(f"{unit:10} {slack:7.1f} {stages:6d}  {start} -> {end}")
            break


if __name__ == "__main__":
    main()
