#!/usr/bin/env python3
"""Slack through each partition port group with the budget models, against the flat use."""

import argparse
import csv
import fnmatch
import sys
import tomllib
from pathlib import Path


def fail(message):
    print(f"FAIL budget compare: {message}")
    sys.exit(1)


def read_groups(path):
    if not path.is_file():
        fail(f"{path} does not exist")
    with path.open("rb") as source:
        entries = tomllib.load(source).get("timing", {}).get("port", [])
    groups = []
    for entry in entries:
        if "func" not in entry.get("modes", []):
            continue
        for key, direction in (("input_ns", "input"), ("output_ns", "output")):
            if key in entry:
                low, high = (round(value * 1000) for value in entry[key])
                groups.append({"pattern": entry["name"], "direction": direction, "budget": (low, high)})
    if not groups:
        fail(f"{path} has no func budget")
    return groups


# Model slack of each pin, worst over the corners
def read_slacks(paths):
    slacks = {}
    for path in paths:
        if not path.is_file():
            fail(f"{path} does not exist")
        lines = [line.split() for line in path.read_text().splitlines() if line.startswith("SLACK ")]
        if not lines:
            fail(f"{path} has no SLACK line")
        for words in lines:
            if len(words) != 6:
                fail(f"{path}: cannot read '{' '.join(words)}'")
            instance, pin, _, setup, hold = words[1:]
            entry = slacks.setdefault((instance, pin), [None, None])
            for index, word in ((0, setup), (1, hold)):
                if word == "none":
                    continue
                value = float(word)
                entry[index] = value if entry[index] is None else min(entry[index], value)
    return slacks


def read_uses(path):
    if not path.is_file():
        fail(f"{path} does not exist")
    rows = [line for line in path.read_text().splitlines() if not line.startswith("#")]
    uses = {}
    for row in csv.DictReader(rows):
        figures = []
        for key in ("use_min_func_ps", "use_max_func_ps"):
            figures.append(None if row[key] in ("", "none") else float(row[key]))
        uses[(row["instance"], row["pin"])] = (row["direction"], figures)
    if not uses:
        fail(f"{path} has no pin")
    return uses


def worst(items):
    items = [item for item in items if item[0] is not None]
    return min(items) if items else (None, "")


def text(value):
    return "none" if value is None else f"{value:+.0f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--budgets", type=Path, required=True)
    parser.add_argument("--uses", type=Path, required=True, help="per-pin flat use, from the flat check's --pins")
    parser.add_argument("--slacks", type=Path, nargs="+", required=True, help="logs of grade/budget_compare.tcl")
    parser.add_argument("--setup-margin", type=float, default=50.0)
    parser.add_argument("--hold-margin", type=float, default=30.0)
    parser.add_argument("--rst", type=Path, help="write the table here")
    args = parser.parse_args()

    groups = read_groups(args.budgets)
    slacks = read_slacks(args.slacks)
    uses = read_uses(args.uses)

    rows = []
    largest = 0.0
    for group in groups:
        low, high = group["budget"]
        setups, holds, expected_setups, expected_holds = [], [], [], []
        for (instance, pin), (direction, (use_min, use_max)) in uses.items():
            base = pin.split("[")[0]
            if direction != group["direction"] or not (fnmatch.fnmatchcase(pin, group["pattern"])
                                                     or fnmatch.fnmatchcase(base, group["pattern"])):
                continue
            if (instance, pin) not in slacks:
                fail(f"no model slack at {instance}/{pin}")
            setup, hold = slacks[(instance, pin)]
            where = f"{instance}/{pin}"
            expected_setup = None if use_max is None else high - use_max - args.setup_margin
            expected_hold = None if use_min is None else use_min - low - args.hold_margin
            setups.append((setup, where))
            holds.append((hold, where))
            expected_setups.append((expected_setup, where))
            expected_holds.append((expected_hold, where))
            for model, expected in ((setup, expected_setup), (hold, expected_hold)):
                if (model is None) != (expected is None):
                    fail(f"{where} is timed in one analysis and not the other")
                if model is not None:
                    largest = max(largest, abs(model - expected))
        if not setups:
            fail(f"{group['direction']} budget '{group['pattern']}' matches no pin of the flat use")
        setup, setup_at = worst(setups)
        hold, hold_at = worst(holds)
        rows.append([f"``{group['pattern']}``", "in" if group["direction"] == "input" else "out",
                     f"{low} / {high}", text(worst(expected_setups)[0]), text(setup),
                     text(worst(expected_holds)[0]), text(hold),
                     setup_at.split("/")[0] if setup is not None else "none"])

    header = ["ports", "dir", "budget (ps)", "setup, flat", "setup, model", "hold, flat", "hold, model",
              "worst setup at"]
    widths = [max(len(row[index]) for row in rows + [header]) for index in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    table = "\n".join(lines)
    print(table)
    print(f"largest difference of a pin's model slack from its flat use less the margin: {largest:.1f} ps")
    if args.rst:
        args.rst.write_text(table + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
