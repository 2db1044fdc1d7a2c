#!/usr/bin/env python3
import argparse
import math
import pathlib
import re
import sys

CORNERS = ("ss", "ff")
LIMIT = re.compile(r"^limit corner (\S+) check (\S+) slew_ps ([-\d.]+) bound (\S+) binding (\S+) slack_ps ([-\d.]+)")
DRIVER = re.compile(r"^driver (\S+) slew_ps ([-\d.]+)$")
BLOCK = re.compile(r"^block (\S+) (\S+) slew_ps ([-\d.]+)$")
GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r"^(\s*)(\w+)\s*:\s*([^;]*);")


class Failure(Exception):
    pass


# DERIVED LIMITS
def read_derivation(path):
    if not path.is_file():
        raise Failure(f"{path}: not found")
    found = {"limit": None, "drivers": {}, "blocks": []}
    for line in path.read_text().splitlines():
        limit = LIMIT.match(line)
        driver = DRIVER.match(line)
        block = BLOCK.match(line)
        if limit:
            corner, check, slew, bound, binding, slack = limit.groups()
            found["limit"] = {"corner": corner, "check": check, "slew": float(slew), "bound": bound,
                              "binding": binding, "slack": float(slack)}
        elif driver:
            found["drivers"][driver.group(1)] = float(driver.group(2))
        elif block:
            found["blocks"].append((block.group(1), block.group(2), float(block.group(3))))
    if found["limit"] is None:
        raise Failure(f"{path}: no limit line, so the derivation did not finish")
    if not found["drivers"]:
        raise Failure(f"{path}: no driver transitions")
    return found


def level_limit(build, level):
    corners = {corner: read_derivation(build / level / f"input_transition_{corner}.txt") for corner in CORNERS}
    # Rounded down to the picosecond, so that the stated limit never exceeds a passing value.
    limit = math.floor(min(found["limit"]["slew"] for found in corners.values()))
    if limit <= 0:
        raise Failure(f"{level}: derived input transition limit is {limit} ps")
    return limit, corners


# LIBERTY
def set_input_limits(text, limit, path):
    lines = text.splitlines(keepends=True)
    stack = []
    pins = []
    for number, line in enumerate(lines):
        group = GROUP.match(line)
        if group:
            entry = {"kind": group.group(1), "name": group.group(2), "start": number, "attributes": {},
                     "parent": stack[-1] if stack else None}
            stack.append(entry)
            if entry["kind"] == "pin":
                pins.append(entry)
        attribute = ATTRIBUTE.match(line)
        if attribute and stack:
            stack[-1]["attributes"][attribute.group(2)] = (number, attribute.group(3).strip())
        closing = line.count("}") - line.count("{") if not group else 0
        for _ in range(max(closing, 0)):
            if not stack:
                raise Failure(f"{path}:{number + 1}: unbalanced braces")
            stack.pop()
    if stack:
        raise Failure(f"{path}: group {stack[-1]['kind']}({stack[-1]['name']}) is not closed")

    changed = []
    for pin in pins:
        attributes = pin["attributes"]
        parent = pin.get("parent") or {"attributes": {}}
        direction = attributes.get("direction", parent["attributes"].get("direction", (None, None)))[1]
        if direction != "input" or attributes.get("clock", (None, ""))[1] == "true":
            continue
        if "max_transition" not in attributes:
            raise Failure(f"{path}:{pin['start'] + 1}: input pin {pin['name']} has no max_transition to set")
        number, _ = attributes["max_transition"]
        indent = ATTRIBUTE.match(lines[number]).group(1)
        lines[number] = f"{indent}max_transition : {limit:.5f};\n"
        changed.append(pin["name"])
    if not changed:
        raise Failure(f"{path}: no data input pins, so no limit was written")
    return "".join(lines), changed


# CHECKS
def check_drivers(level, limit, corners):
    for corner, found in corners.items():
        worst = max(found["drivers"], key=found["drivers"].get)
        if found["drivers"][worst] > limit:
            raise Failure(f"{level}: the configured driver gives {found['drivers'][worst]:.1f} ps at {worst} at "
                          f"{corner.upper()}, over the limit of {limit} ps; the input paths need strengthening")


def check_blocks(build, level, corners):
    for corner, found in corners.items():
        for block in sorted({name for name, _, _ in found["blocks"]}):
            block_limit, _ = level_limit(build, block)
            pin, slew = max(((pin, slew) for name, pin, slew in found["blocks"] if name == block), key=lambda x: x[1])
            if slew > block_limit:
                raise Failure(f"{level}: {pin} is driven with {slew:.1f} ps at {corner.upper()}, over "
                              f"{block}'s limit of {block_limit} ps")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--build", default="build")
    parser.add_argument("--views", nargs="+", required=True)
    parser.add_argument("--out-dir", required=True)
    args = parser.parse_args()
    build = pathlib.Path(args.build)

    try:
        limit, corners = level_limit(build, args.level)
        check_drivers(args.level, limit, corners)
        check_blocks(build, args.level, corners)
        written = []
        for view in map(pathlib.Path, args.views):
            if not view.is_file():
                raise Failure(f"{view}: not found")
            text, changed = set_input_limits(view.read_text(), limit, view)
            written.append((view, text, len(changed)))
    except Failure as failure:
        print(f"input_transition.py: FAIL {failure}", file=sys.stderr)
        sys.exit(1)

    out_dir = pathlib.Path(args.out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    for view, text, count in written:
        target = out_dir / view.name
        target.write_text(text)
        print(f"input_transition.py: {target}: max_transition {limit} ps on {count} input pins")


if __name__ == "__main__":
    main()
