#!/usr/bin/env python3
"""The partition's frozen constraint set shortened by a grade's period, for a timing estimate."""

import argparse
import re
import sys
from pathlib import Path

# Ports whose maximum stands on the top's external budget, which shrinks
# with the period. The spine ports keep their maxima, because the top's side
# of those paths is route and logic that the period does not shorten.
EXTERNAL_GROUPS = ("departure_inputs", "credit_inputs", "descriptor_outputs",
                   "test_inputs", "test_outputs")


def shorten(text, period, cut):
    lines = text.splitlines(keepends=True)
    clocks = 0
    budgets = {}
    mode = None
    for number, line in enumerate(lines):
        opening = re.match(r'if \{"(func|shift)" in \$sdc_modes\}', line)
        if opening:
            mode = opening.group(1)
        clock = re.match(r"(\s*create_clock -name clk -period )(\d+)( .*)", line, re.S)
        if clock:
            lines[number] = f"{clock.group(1)}{period}{clock.group(3)}"
            clocks += 1
            continue
        delay = re.match(r"(\s*set_(?:input|output)_delay \{\*\}\$core -max )(\d+)( \$(\w+).*)",
                         line, re.S)
        if delay and mode == "func" and delay.group(4) in EXTERNAL_GROUPS:
            value = int(delay.group(2)) - cut
            lines[number] = f"{delay.group(1)}{value}{delay.group(3)}"
            budgets[delay.group(4)] = (int(delay.group(2)), value)
    if clocks != 1:
        sys.exit(f"estimate_sdc: {clocks} clk definitions found, expected exactly 1")
    missing = set(EXTERNAL_GROUPS) - set(budgets)
    if missing:
        sys.exit(f"estimate_sdc: no functional maximum found for {', '.join(sorted(missing))}")
    return "".join(lines), budgets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", default="constraints/plane_slice.sdc")
    parser.add_argument("--period", type=int, required=True, help="clk period in ps")
    parser.add_argument("--cut", type=int, required=True,
                        help="ps taken off each maximum that stands on an external budget")
    parser.add_argument("--out", required=True, help="folder for the estimate's three files")
    args = parser.parse_args()

    source = Path(args.sdc)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    text, budgets = shorten(source.read_text(), args.period, args.cut)
    name = f"{source.stem}_estimate"
    header = (f"# Written by grade/estimate_sdc.py from {source}: clk at {args.period} ps and "
              f"{args.cut} ps off each external maximum. Do not edit.\n")
    (out / f"{name}.sdc").write_text(header + text)

    # Mode files: the frozen ones with the shortened set in place of the frozen one
    for mode in ("func", "shift"):
        mode_text = (source.parent / f"{source.stem}.{mode}.sdc").read_text()
        pattern = r"source \[file join \[file dirname \[info script\]\] " + re.escape(source.name) + r"\]"
        if len(re.findall(pattern, mode_text)) != 1:
            sys.exit(f"estimate_sdc: the {mode} file does not source {source.name} exactly once")
        mode_text = re.sub(pattern, f"source [file join [file dirname [info script]] {name}.sdc]",
                           mode_text)
        (out / f"{name}.{mode}.sdc").write_text(header + mode_text)

    for group, (old, new) in sorted(budgets.items()):
        print(f"{group}: max {old} -> {new} ps")
    print(f"wrote {out / name}.sdc and its func and shift files")


if __name__ == "__main__":
    main()
