#!/usr/bin/env python3
"""Hash of a layout's placed components (instance, master, orientation, location, fill included)."""

import argparse
import hashlib
import re
import sys
from pathlib import Path

COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)([^;]*);", re.S)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


def components(def_file):
    text = Path(def_file).read_text()
    start = re.search(r"^COMPONENTS\s+(\d+)\s*;", text, re.M)
    end = text.find("END COMPONENTS")
    if not start or end < 0:
        sys.exit(f"placement_hash: {def_file} has no COMPONENTS section")
    lines = []
    for match in COMPONENT.finditer(text[start.end():end]):
        name, master, rest = match.groups()
        placed = PLACEMENT.search(rest)
        if not placed:
            sys.exit(f"placement_hash: component {name} in {def_file} is not placed")
        lines.append(f"{name} {master} {placed.group(4)} {placed.group(2)} {placed.group(3)}")
    if len(lines) != int(start.group(1)):
        sys.exit(f"placement_hash: {def_file} declares {start.group(1)} components, {len(lines)} were read")
    return sorted(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--record", help="committed hash to compare with")
    parser.add_argument("--write", help="write the hash to this record")
    parser.add_argument("--source", default="", help="the run the record is taken from")
    args = parser.parse_args()

    lines = components(args.def_file)
    digest = hashlib.sha256("\n".join(lines).encode()).hexdigest()
    if args.write:
        Path(args.write).write_text(f"# Placed components of {args.source}, written by scripts/placement_hash.py\n"
                                    f"{digest} {len(lines)}\n")
        print(f"{args.write}: {digest} {len(lines)}")
    if args.record:
        recorded = [line.split() for line in Path(args.record).read_text().splitlines()
                    if line and not line.startswith("#")]
        if len(recorded) != 1 or len(recorded[0]) != 2:
            sys.exit(f"placement_hash: {args.record} holds no hash and count")
        expected, count = recorded[0]
        if digest != expected or len(lines) != int(count):
            print(f"FAIL base: {args.def_file} has {len(lines)} placed components with hash {digest[:16]}, "
                  f"the record {args.record} has {count} with {expected[:16]}")
            sys.exit(1)
        print(f"PASS base: the {len(lines)} placed components of {args.def_file} equal the record")


if __name__ == "__main__":
    main()
