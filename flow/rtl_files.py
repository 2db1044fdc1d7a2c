#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)
PACKAGE = re.compile(r"^\s*package\s+(\w+)\s*;", re.M)
SCOPE = re.compile(r"\b(\w+)::")
INSTANCE = re.compile(r"^\s*(\w+)\s*(?:#\s*\([^;]*?\)\s*)?\w+\s*(?:\[[^\]]*\]\s*)?\(", re.M | re.S)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
# Instances of the project's modules all begin with its prefix. Other words before a
# parenthesis are types, calls and library cells.
PREFIX = re.compile(r"^(dtf_|rainy_)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--stop", nargs="*", default=[], help="modules read for their ports alone")
    args = parser.parse_args()

    owner = {}
    uses = {}
    packages = set()
    for path in sorted(pathlib.Path(args.rtl).glob("*.sv")):
        text = COMMENT.sub("", path.read_text())
        for name in PACKAGE.findall(text):
            owner[name] = path
            uses[name] = {word for word in SCOPE.findall(text) if PREFIX.match(word)} - {name}
            packages.add(name)
        for name in MODULE.findall(text):
            owner[name] = path
            words = INSTANCE.findall(text) + SCOPE.findall(text)
            uses[name] = {word for word in words if PREFIX.match(word)}

    files = []
    pending = [args.top]
    seen = set()
    while pending:
        name = pending.pop()
        if name in seen:
            continue
        seen.add(name)
        if name not in owner:
            sys.exit(f"rtl_files.py: no file in {args.rtl} holds module {name}")
        if owner[name] not in files:
            files.append(owner[name])
        if name not in args.stop:
            pending += sorted(uses[name] - seen)
        else:
            pending += sorted((uses[name] & packages) - seen)
    # Packages must be read before the modules that name them.
    first = sorted(path for path in files if path in {owner[name] for name in packages})
    print(" ".join(str(path) for path in first + sorted(path for path in files if path not in first)))


if __name__ == "__main__":
    main()
