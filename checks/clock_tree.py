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


def arrival(word, line):
    if word == "-":
        return None
    try:
        return float(word)
    except ValueError as error:
        raise levels.CheckError(f"unparsed line: {line}") from error


def parse_sinks(text):
    """Sinks as (clock, late, early, kind, gate, pin), with None where unset."""
    sinks = []
    count = None
    gates = None
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "SINK":
            if len(words) != 7 or words[4] not in ("register", "macro"):
                raise levels.CheckError(f"unparsed line: {line}")
            clock, late, early, kind, gate, pin = words[1:]
            sinks.append((None if clock == "none" else clock, arrival(late, line), arrival(early, line),
                          kind, None if gate == "-" else gate, pin))
        elif words[0] == "SINKS":
            count = int(words[1])
        elif words[0] == "GATES":
            gates = int(words[1])
    if not count or gates is None or len({sink[5] for sink in sinks}) != count:
        raise levels.CheckError(f"the session reported {count} clock sinks and gave {len(sinks)}")
    return sinks, gates


def mean(values):
    return sum(values) / len(values)


def judge_corner(corner, sinks, gates, insertion_limit, skew_limit):
    failures = []
    lines = []

    # Sinks without a clock, which no figure below would show
    missing = {pin for clock, late, early, _, _, pin in sinks
               if clock is None or late is None or early is None}
    unclocked = sorted(missing)
    total = len({sink[5] for sink in sinks})
    gated = len({sink[5] for sink in sinks if sink[4]})
    lines.append(f"{corner} clocks: {len(unclocked)} of {total} register and macro clock pins without "
                 f"a clock arrival, {gated} behind {gates} clock gates")
    if unclocked:
        names = ", ".join(unclocked[:3]) + (", ..." if len(unclocked) > 3 else "")
        failures.append(f"{len(unclocked)} clock pins without a clock arrival at {corner} ({names})")

    clocked = [sink for sink in sinks if sink[5] not in missing]
    others = sorted({sink[0] for sink in clocked if sink[0] not in insertion_limit})
    if others:
        failures.append(f"sinks of clocks without a limit at {corner}: {', '.join(others)}")
    for clock, limit in insertion_limit.items():
        own = [(late, pin) for name, late, _, _, _, pin in clocked if name == clock]
        if not own:
            failures.append(f"no sink of {clock} at {corner}")
            continue
        latest = max(own)
        earliest = min(own)
        skew = latest[0] - earliest[0]
        partition = [sink for sink in own if sink[1].split("/")[0] in levels.INSTANCES]
        behind = [late for name, late, _, _, gate, _ in clocked if name == clock and gate]
        lines.append(f"{corner} {clock}: {len(own)} sinks ({len(partition)} in partitions), "
                     f"insertion {earliest[0]:.1f} to {latest[0]:.1f} ps (limit {limit:g}), "
                     f"skew {skew:.1f} ps (limit {skew_limit:g})")
        lines.append(f"  latest   {latest[0]:8.1f} ps {latest[1]}")
        lines.append(f"  earliest {earliest[0]:8.1f} ps {earliest[1]}")
        if behind:
            lines.append(f"  gated    {min(behind):8.1f} to {max(behind):.1f} ps at {len(behind)} sinks "
                         f"behind clock gates")

        # Mean register arrival, early and late averaged, of each partition
        # against the top's own registers
        registers = [(pin, (late + early) / 2) for name, late, early, kind, _, pin in clocked
                     if name == clock and kind == "register"]
        top = [value for pin, value in registers if pin.split("/")[0] not in levels.INSTANCES]
        if top:
            lines.append(f"  top       registers {mean(top):8.1f} ps over {len(top)}")
        for instance in levels.INSTANCES:
            inside = [late for late, pin in own if pin.startswith(instance + "/")]
            if not inside:
                continue
            line = f"  {instance:9s} mean {mean(inside):8.1f} ps over {len(inside)} sinks"
            own_registers = [value for pin, value in registers if pin.startswith(instance + "/")]
            if own_registers and top:
                line += (f", registers {mean(own_registers):.1f} ps, "
                         f"{mean(own_registers) - mean(top):+.1f} ps from the top's")
            lines.append(line)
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
        sinks, gates = parse_sinks(text)
        lines, corner_failures = judge_corner(corner, sinks, gates, insertion_limit, skew_limit)
        print("\n".join(lines))
        failures += corner_failures

    for failure in failures:
        print(f"  {failure}")
    summary = (f"insertion and skew within limits at {' and '.join(levels.CORNERS)}" if not failures
               else f"{len(failures)} fault{'s' if len(failures) > 1 else ''}, first: {failures[0]}")
    return levels.verdict("clock tree", not failures, summary)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    levels.add_source_options(parser)
    levels.add_grade_options(parser, targets=True)
    levels.add_partition_folder_option(parser)
    parser.add_argument("--pnr", required=True, help="command that runs an OpenROAD Tcl script")
    parser.add_argument("--sdc", help="top's functional constraints, by default the grade's")
    parser.add_argument("--out", default="build/checks/clock_tree")
    parser.add_argument("--timeout", type=int, default=1800)
    levels.add_file_options(parser)
    args = parser.parse_args()
    return levels.main_guard("clock tree", lambda: run(args))


if __name__ == "__main__":
    sys.exit(main())
