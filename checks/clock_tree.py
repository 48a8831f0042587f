#!/usr/bin/env python3
"""Clock insertion delay and skew across both levels, at SS and FF."""

import argparse
import os
import shlex
import sys
from pathlib import Path

import levels

CLOCKS = ("clk", "axi_clk")


def read_limits(args):
    """Insertion limit of each clock and the skew limit, in ps, of the grade."""
    targets = levels.Targets(args.grade, args.targets)
    insertion = {clock: targets.figure("insertion_ps", clock) for clock in CLOCKS}
    return insertion, targets.figure("skew_ps")


def parse_sinks(text):
    sinks = []
    count = None
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "SINK":
            if len(words) != 4:
                raise levels.CheckError(f"unparsed line: {line}")
            clock, arrival, pin = words[1:]
            if clock == "none":
                sinks.append((None, None, pin))
                continue
            try:
                sinks.append((clock, float(arrival), pin))
            except ValueError as error:
                raise levels.CheckError(f"unparsed line: {line}") from error
        elif words[0] == "SINKS":
            count = int(words[1])
    if not count or len({pin for _, _, pin in sinks}) != count:
        raise levels.CheckError(f"the session reported {count} clock sinks and gave {len(sinks)}")
    return sinks


def judge_corner(corner, sinks, insertion_limit, skew_limit):
    failures = []
    lines = []
    unclocked = [pin for clock, _, pin in sinks if clock is None]
    if unclocked:
        failures.append(f"{len(unclocked)} sinks have no clock at {corner}, such as {unclocked[0]}")
    others = sorted({clock for clock, _, _ in sinks if clock and clock not in insertion_limit})
    if others:
        failures.append(f"sinks of clocks without a limit at {corner}: {', '.join(others)}")
    for clock, limit in insertion_limit.items():
        own = [(arrival, pin) for name, arrival, pin in sinks if name == clock]
        if not own:
            failures.append(f"no sink of {clock} at {corner}")
            continue
        latest = max(own)
        earliest = min(own)
        skew = latest[0] - earliest[0]
        partition = [sink for sink in own if sink[1].split("/")[0] in levels.INSTANCES]
        lines.append(f"{corner} {clock}: {len(own)} sinks ({len(partition)} in partitions), "
                     f"insertion {earliest[0]:.1f} to {latest[0]:.1f} ps (limit {limit:g}), "
                     f"skew {skew:.1f} ps (limit {skew_limit:g})")
        lines.append(f"  latest   {latest[0]:8.1f} ps {latest[1]}")
        lines.append(f"  earliest {earliest[0]:8.1f} ps {earliest[1]}")
        for instance in levels.INSTANCES:
            inside = [sink for sink in own if sink[1].startswith(instance + "/")]
            if inside:
                mean = sum(arrival for arrival, _ in inside) / len(inside)
                lines.append(f"  {instance:9s} mean {mean:8.1f} ps over {len(inside)} sinks")
        if latest[0] > limit:
            failures.append(f"{clock} insertion {latest[0]:.1f} ps at {corner} over {limit:g} ps")
        if skew > skew_limit:
            failures.append(f"{clock} skew {skew:.1f} ps at {corner} over {skew_limit:g} ps")
    return lines, failures


def run(args):
    out = Path(args.out)
    insertion_limit, skew_limit = read_limits(args)
    sdc = levels.require(args.sdc or f"constraints/{levels.folder_name(levels.TOP, args.grade)}.func.sdc",
                         "top constraints")
    top_netlist, top_spefs, partition_netlist, partition_spefs, label = levels.hierarchy_views(args)
    print(f"clock tree from {label}")

    failures = []
    script = Path(__file__).with_name("clock_tree.tcl")
    for corner in levels.CORNERS:
        environment = dict(os.environ,
                           CHECK_CORNER=corner,
                           CHECK_TOP_NETLIST=str(top_netlist),
                           CHECK_PARTITION_NETLIST=str(partition_netlist),
                           CHECK_TOP_SPEF=str(top_spefs[corner]),
                           CHECK_PARTITION_SPEF=str(partition_spefs[corner]),
                           CHECK_SDC=sdc)
        text = levels.run_logged(shlex.split(args.pnr) + [str(script)],
                                 out / f"clock_tree_{corner}.log", environment, args.timeout)
        lines, corner_failures = judge_corner(corner, parse_sinks(text), insertion_limit, skew_limit)
        print("\n".join(lines))
        failures += corner_failures

    for failure in failures:
        print(f"  {failure}")
    summary = (f"insertion and skew within limits at {' and '.join(levels.CORNERS)}" if not failures
               else f"{len(failures)} limit{'s' if len(failures) > 1 else ''} missed, first: {failures[0]}")
    return levels.verdict("clock tree", not failures, summary)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    levels.add_source_options(parser)
    levels.add_grade_options(parser, targets=True)
    parser.add_argument("--pnr", required=True, help="command that runs an OpenROAD Tcl script")
    parser.add_argument("--sdc", help="top's functional constraints, by default the grade's")
    parser.add_argument("--out", default="build/checks/clock_tree")
    parser.add_argument("--timeout", type=int, default=1800)
    levels.add_file_options(parser)
    args = parser.parse_args()
    return levels.main_guard("clock tree", lambda: run(args))


if __name__ == "__main__":
    sys.exit(main())
