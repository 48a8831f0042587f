#!/usr/bin/env python3
"""Flat timing of both levels in all four placed contexts, and the budget table."""

import argparse
import csv
import fnmatch
import os
import shlex
import sys
import textwrap
import tomllib
from pathlib import Path

import levels

MODES = ("func", "shift")
CHECKS = ("setup", "hold")
GROUP_TITLES = {
    "lookup": "lookup_*", "backlog": "backlog_*", "assign": "assign_*",
    "credit_out": "credit_out", "desc": "desc_*", "dep": "dep_*",
    "credit_in": "credit_in", "rst_n": "rst_n", "scan": "scan_*, test_mode",
}


def read_port_budgets(path):
    """The [[timing.port]] entries of a sign-off configuration and its includes."""
    entries = []
    path = Path(path)
    config = tomllib.loads(path.read_text())
    includes = config.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        entries += read_port_budgets(include)
    entries += config.get("timing", {}).get("port", [])
    return entries


def budget(entries, port, direction, mode):
    """Minimum and maximum delay in ps of the first entry that binds the port."""
    key = "input_ns" if direction == "input" else "output_ns"
    for entry in entries:
        if key not in entry or not fnmatch.fnmatchcase(port, entry["name"]):
            continue
        if "modes" in entry and mode not in entry["modes"]:
            continue
        low, high = entry[key]
        return round(low * 1000), round(high * 1000)
    return None


def parse_session(text):
    worst = {}
    clocks = None
    unclocked = []
    scan_enable = None
    members = {}
    inside = {}
    ports = {}
    uses = {}
    bits = {}
    constants = {}
    done = False
    for line in text.splitlines():
        words = line.split()
        if not words or words[0] not in ("WORST", "MEMBER", "INSIDE", "PORT", "USE", "BIT",
                                          "MEAN", "CONSTANT", "CLOCKS", "UNCLOCKED",
                                          "SCAN_ENABLE", "DONE"):
            continue
        try:
            if words[0] == "CLOCKS":
                clocks = (int(words[1]), int(words[2]))
            elif words[0] == "UNCLOCKED":
                unclocked.append(words[1])
            elif words[0] == "SCAN_ENABLE":
                scan_enable = (int(words[1]), int(words[2]))
            elif words[0] == "WORST":
                worst[words[1]] = (slack_value(words[2]), " ".join(words[3:]) or "-")
            elif words[0] == "MEMBER":
                members[words[2]] = (words[1], words[3])
            elif words[0] == "INSIDE":
                inside[(words[1], words[2])] = slack_value(words[3])
            elif words[0] == "PORT":
                ports[(words[1], words[2], words[3])] = slack_value(words[4])
            elif words[0] == "USE":
                uses[(words[1], words[2], words[3])] = slack_value(words[4])
            elif words[0] == "BIT":
                bits[(words[1], words[3])] = (words[2], slack_value(words[4]), slack_value(words[5]))
            elif words[0] == "MEAN":
                float(words[2])
            elif words[0] == "CONSTANT":
                constants[(words[1], words[2])] = words[3]
            else:
                done = True
        except (IndexError, ValueError) as error:
            raise levels.CheckError(f"unparsed line: {line}") from error
    if not done or len(worst) != 2 or clocks is None:
        raise levels.CheckError("the timing session ended before its last report")
    if clocks[1] != len(unclocked):
        raise levels.CheckError(f"the session counts {clocks[1]} registers without a clock "
                                f"and names {len(unclocked)}")
    registers = {"clocked": clocks[0], "unclocked": unclocked, "scan_enable": scan_enable}
    return worst, members, inside, ports, uses, constants, bits, registers


def slack_value(word):
    return None if word == "none" else float(word)


def low(values):
    known = [value for value in values if value is not None]
    return min(known) if known else None


def high(values):
    known = [value for value in values if value is not None]
    return max(known) if known else None


def text(value):
    return "none" if value is None else f"{value:+.0f}"


def budget_pair(entries, port, direction, mode="func"):
    pair = budget(entries, port, direction, mode)
    return "none" if pair is None else f"{pair[0]} / {pair[1]}"


def margin_rows(sessions, members, entries, margins):
    """Each instance, port, mode and corner where the top's use of a budget
    lies within the margin of its maximum or its minimum, or beyond it."""
    rows = []
    for (mode, corner), session in sorted(sessions.items()):
        uses = session[2]
        for port, (group, direction) in members.items():
            pair = budget(entries, port, direction, mode)
            if pair is None:
                continue
            for instance in levels.INSTANCES:
                use_max = uses.get((instance, port, "max"))
                use_min = uses.get((instance, port, "min"))
                if use_max is not None and use_max > pair[1] - margins[0]:
                    rows.append({"instance": instance, "port": port, "group": group,
                                 "mode": mode, "corner": corner, "bound": "max",
                                 "budget": pair[1], "use": use_max, "left": pair[1] - use_max})
                if use_min is not None and use_min < pair[0] + margins[1]:
                    rows.append({"instance": instance, "port": port, "group": group,
                                 "mode": mode, "corner": corner, "bound": "min",
                                 "budget": pair[0], "use": use_min, "left": use_min - pair[0]})
    return rows


def write_margins(path, rows, margins, label):
    with open(path, "w", newline="") as handle:
        handle.write("# Generated by checks/flat_timing.py from the sign-off runs below. Do not edit.\n")
        handle.write(f"# run: {label}\n")
        handle.write(f"# margins: {margins[0]} ps under each maximum, {margins[1]} ps over each minimum\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["instance", "port", "group", "mode", "corner", "bound",
                         "budget_ps", "use_ps", "left_ps"])
        for row in rows:
            writer.writerow([row["instance"], row["port"], row["group"], row["mode"], row["corner"],
                             row["bound"], row["budget"], f"{row['use']:.1f}", f"{row['left']:.1f}"])


def write_pins(path, sessions, members, entries, label):
    """What the top uses of each budget at each partition pin, the worst over
    the corners of each mode, with the pin's budgets: the start of an ECO."""
    pins = sorted({key for session in sessions.values() for key in session[4]})
    with open(path, "w", newline="") as handle:
        handle.write("# Generated by checks/flat_timing.py --pins from the sign-off runs below. "
                     "Do not edit.\n")
        handle.write(f"# run: {label}\n")
        writer = csv.writer(handle, lineterminator="\n")
        header = ["instance", "pin", "port", "direction"]
        for mode in MODES:
            header += [f"budget_min_{mode}_ps", f"budget_max_{mode}_ps",
                       f"use_min_{mode}_ps", f"use_max_{mode}_ps"]
        writer.writerow(header)
        for instance, pin in pins:
            port = next(session[4][(instance, pin)][0] for session in sessions.values()
                        if (instance, pin) in session[4])
            direction = members[port][1]
            row = [instance, pin, port, direction]
            for mode in MODES:
                found = [session[4][(instance, pin)] for key, session in sessions.items()
                         if key[0] == mode and (instance, pin) in session[4]]
                pair = budget(entries, port, direction, mode)
                use_max = high(item[1] for item in found)
                use_min = low(item[2] for item in found)
                row += ["none" if pair is None else pair[0], "none" if pair is None else pair[1],
                        "none" if use_min is None else f"{use_min:.1f}",
                        "none" if use_max is None else f"{use_max:.1f}"]
            writer.writerow(row)


def read_short_list(path):
    """Ports that may stay short of the margin: instance, port and bound,
    each with the figure it was left at and its cause."""
    entries = tomllib.loads(Path(path).read_text()).get("short", [])
    listed = {}
    for entry in entries:
        try:
            key = (entry["instance"], entry["port"], entry["bound"])
            listed[key] = (float(entry["left_ps"]), entry["reason"])
        except (KeyError, TypeError, ValueError) as error:
            raise levels.CheckError(f"unparsed entry in {path}: {entry}") from error
        if not entry["reason"].strip():
            raise levels.CheckError(f"entry without a reason in {path}: {entry}")
    return listed


def report_paths(args, rows, out, environment_of):
    """The worst path through each port that lies within the margins, for
    the diagnosis, one session a mode and corner."""
    script = Path(__file__).with_name("flat_paths.tcl")
    wanted = {}
    for row in rows:
        wanted.setdefault((row["mode"], row["corner"]), set()).add(
            (row["instance"], row["port"], row["bound"]))
    for (mode, corner), items in sorted(wanted.items()):
        environment = dict(environment_of(mode, corner),
                           CHECK_PATHS=";".join(" ".join(item) for item in sorted(items)))
        log = out / f"paths_{mode}_{corner}.rpt"
        output = levels.run_logged(shlex.split(args.pnr) + [str(script)], log, environment,
                                   args.timeout)
        headers = [line for line in output.splitlines() if line.startswith("PATH ")]
        if len(headers) != len(items) or "DONE" not in output.splitlines():
            raise levels.CheckError(f"the path report in {log} lacks some of its {len(items)} paths")
        print(f"wrote {log}")


def read_figures(path):
    """Per-port figures of an earlier run, as written by write_figures."""
    label = None
    rows = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("# run: "):
                label = line[len("# run: "):].strip()
        handle.seek(0)
        reader = csv.DictReader(line for line in handle if not line.startswith("#"))
        for row in reader:
            rows.append(row)
    if not rows or label is None:
        raise levels.CheckError(f"no figures or no run label in {path}")
    figures = {}
    for row in rows:
        try:
            figures[(row["port"], row["instance"])] = {
                "budget": row["budget_ps"],
                "setup": slack_value(row["setup_ps"]), "hold": slack_value(row["hold_ps"]),
                "use_max": slack_value(row["use_max_ps"]), "use_min": slack_value(row["use_min_ps"]),
            }
        except (KeyError, ValueError) as error:
            raise levels.CheckError(f"unparsed row in {path}: {row}") from error
    return label, figures


def write_figures(path, figures, members, label):
    with open(path, "w", newline="") as handle:
        handle.write("# Generated by checks/flat_timing.py --figures from the sign-off runs below. "
                     "Do not edit.\n")
        handle.write(f"# run: {label}\n")
        writer = csv.writer(handle)
        writer.writerow(["port", "group", "direction", "instance", "budget_ps",
                         "setup_ps", "hold_ps", "use_max_ps", "use_min_ps",
                         "use_max_shift_ps", "use_min_shift_ps"])
        for port, (group, direction) in members.items():
            for instance in levels.INSTANCES:
                row = figures[(port, instance)]
                writer.writerow([port, group, direction, instance, row["budget"]] +
                                ["none" if row[key] is None else f"{row[key]:.3f}"
                                 for key in ("setup", "hold", "use_max", "use_min",
                                             "use_max_shift", "use_min_shift")])


def pair_text(first, second):
    return f"{text(first)} / {text(second)}"


ECO_TEXT = {
    1: "The frozen set's assembly ({before}) against the top after ECO 1 ({after}), on "
       "the same partition.",
    2: "The top after ECO 1 ({before}) against the top after ECO 2 ({after}), for the "
       "ports that ECO 2 touches, on the same partition.",
    3: "The grade's frozen set ({before}) against the top after ECO 3 ({after}), for the "
       "ports whose slack or use ECO 3 moves by {threshold} ps or more in some instance, "
       "on the same partition.",
    4: "Release 1.5's top ({before}) against the top after ECO 4 ({after}), for the ports "
       "whose slack or use ECO 4 moves by {threshold} ps or more in some instance, on the "
       "same partition. No wire or cell on these paths changed. They moved because the "
       "top's port budgets count from the register nearest the mean clock arrival, and the "
       "coupling of the ECO's new wires made another register the nearest.",
}


def moved_ports(members, after, eco, threshold):
    """Ports whose figures move by the threshold or more in some instance."""
    moved = []
    for port in members:
        for instance in levels.INSTANCES:
            old, new = after.get((port, instance)), eco[(port, instance)]
            for key in ("setup", "hold", "use_max", "use_min"):
                if old is None or (old[key] is None) != (new[key] is None) or \
                        (new[key] is not None and abs(new[key] - old[key]) >= threshold):
                    moved.append(port)
                    break
            if port in moved:
                break
    return moved


def eco_section(members, after, eco, after_label, eco_label, number=1, ports=None, threshold=None):
    """An ECO's table: what the top uses of each budget in each instance,
    before and after the ECO, and the flat slack after it."""
    title = f"After ECO {number}"
    lines = ["", title, "-" * len(title), ""] + textwrap.wrap(
        ECO_TEXT[number].format(before=after_label, after=eco_label, threshold=threshold) + " For each instance, "
        "the top's use of the functional budget as minimum / maximum in ps, the worst over "
        "SS and FF, before and after the ECO, and the worst flat slack through the port "
        "after it, as setup / hold in ps over both corners and both modes. The budget is "
        "the partition's, unchanged; the revision's margins ask the use to stay 30 ps over "
        "the minimum and 50 ps under the maximum.", width=76) + [""]
    header = ["port", "dir", "budget"]
    for instance in levels.INSTANCES:
        header += [f"{instance} use before", f"{instance} use after", f"{instance} slack after"]
    table = [header]
    for port, (_, direction) in members.items():
        if ports is not None and port not in ports:
            continue
        line = [f"``{port}``", "in" if direction == "input" else "out",
                eco[(port, levels.INSTANCES[0])]["budget"]]
        for instance in levels.INSTANCES:
            old = after.get((port, instance))
            new = eco[(port, instance)]
            line.append("none" if old is None else pair_text(old["use_min"], old["use_max"]))
            line.append(pair_text(new["use_min"], new["use_max"]))
            line.append(pair_text(new["setup"], new["hold"]))
        table.append(line)
    return lines + rst_table(table)


def rst_table(table):
    widths = [max(len(row[column]) for row in table) for column in range(len(table[0]))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(table[0], widths)).rstrip(), rule]
    for row in table[1:]:
        lines.append(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def write_rst(path, members, before, after, before_label, after_label, eco=None, eco_label=None,
              eco2=None, eco2_label=None, eco2_ports=None, title="Partition budget table",
              target="budget-table", eco_number=1, eco_threshold=None):
    text_lines = textwrap.wrap(
        "Each partition port (a bus as one row) is listed with its functional budget "
        "from the partition's sign-off configuration, as minimum / maximum delay in ps "
        "from the mean clock arrival at the partition's registers, and the worst flat "
        "slack through it in each of the four instances, as setup / hold in ps, over "
        "SS and FF and the func and shift modes. The first column of each pair is "
        f"the first assembly ({before_label}), before the one revision of the "
        f"constraint set, and the second is the assembly on the frozen set "
        f"({after_label}). Both read the final netlists and the extracted parasitics "
        "of the sign-off runs. A path that passes a register file rests on its "
        "typical-only timing view, so its slack is an estimate.", width=76)
    lines = [f".. Generated by checks/flat_timing.py (make {target}). Do not edit.",
             "", title, "=" * len(title), ""] + text_lines + [""]
    header = ["port", "dir", "budget before", "budget after"]
    for instance in levels.INSTANCES:
        header += [f"{instance} before", f"{instance} after"]
    table = [header]
    for port, (_, direction) in members.items():
        first = before.get((port, levels.INSTANCES[0]))
        line = [f"``{port}``", "in" if direction == "input" else "out",
                first["budget"] if first else "none",
                after[(port, levels.INSTANCES[0])]["budget"]]
        for instance in levels.INSTANCES:
            for figures in (before.get((port, instance)), after[(port, instance)]):
                line.append("none" if figures is None else
                            f"{text(figures['setup'])} / {text(figures['hold'])}")
        table.append(line)
    lines += rst_table(table)
    if eco is not None and eco_threshold is not None:
        lines += eco_section(members, after, eco, after_label, eco_label, eco_number,
                             moved_ports(members, after, eco, eco_threshold), eco_threshold)
    elif eco is not None:
        lines += eco_section(members, after, eco, after_label, eco_label)
    if eco2 is not None:
        lines += eco_section(members, eco, eco2, eco_label, eco2_label, 2, eco2_ports)
    Path(path).write_text("\n".join(lines) + "\n")


def write_partition_rst(path, members, grade, low_power, grade_label, low_power_label,
                        title, target, eco=None, eco_label=None, eco_number=None,
                        eco_threshold=None):
    """The same ports with another build of the partition: the worst flat
    slack through each in each instance with the grade partition and with
    the other build, and the top's use of the budget with the other build.
    An ECO's figures, where given, follow for the ports that it moves."""
    text_lines = textwrap.wrap(
        "Each partition port (a bus as one row) is listed with its functional budget "
        "as minimum / maximum delay in ps from the mean clock arrival at the "
        "partition's registers. For each instance the table gives the worst flat "
        "slack through the port, as setup / hold in ps over SS and FF and the func "
        f"and shift modes, with the grade partition ({grade_label}) and with the "
        f"low-power partition ({low_power_label}), and the top's use of the budget "
        "with the low-power partition, as minimum / maximum in ps. The budgets are "
        "the grade's frozen set, and the revision's margins ask the use to stay 30 ps "
        "over the minimum and 50 ps under the maximum. A path that passes a register "
        "file rests on its typical-only timing view, so its slack is an estimate.",
        width=76)
    lines = [f".. Generated by checks/flat_timing.py (make {target}). Do not edit.",
             "", title, "=" * len(title), ""] + text_lines + [""]
    header = ["port", "dir", "budget"]
    for instance in levels.INSTANCES:
        header += [f"{instance} grade", f"{instance} low-power", f"{instance} use"]
    table = [header]
    for port, (_, direction) in members.items():
        line = [f"``{port}``", "in" if direction == "input" else "out",
                low_power[(port, levels.INSTANCES[0])]["budget"]]
        for instance in levels.INSTANCES:
            old, new = grade.get((port, instance)), low_power[(port, instance)]
            line.append("none" if old is None else pair_text(old["setup"], old["hold"]))
            line.append(pair_text(new["setup"], new["hold"]))
            line.append(pair_text(new["use_min"], new["use_max"]))
        table.append(line)
    lines += rst_table(table)
    if eco is not None:
        lines += eco_section(members, low_power, eco, low_power_label, eco_label, eco_number,
                             moved_ports(members, low_power, eco, eco_threshold), eco_threshold)
    Path(path).write_text("\n".join(lines) + "\n")


def hierarchy_views(args):
    """Netlists and parasitics of both levels, the partition's from the
    folders of another build of it where --partition-folder names one."""
    if not args.partition_folder or args.top_netlist:
        return levels.hierarchy_views(args)
    source = args.partition_source or args.source
    top, top_spefs = levels.views(levels.TOP, args.source, args.build, args.pnr, args.grade)
    # The folder's name carries its grade already, so it is looked up as
    # the default grade's, which adds no suffix
    partition, partition_spefs = levels.views(args.partition_folder, source, args.build, args.pnr)
    label = (f"{levels.source_label(args.source)} at the top, and {levels.source_label(source)} "
             f"of {args.partition_folder} in the partition{levels.grade_label(args.grade)}")
    return top, top_spefs, partition, partition_spefs, label


def run(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    name = levels.folder_name(levels.TOP, args.grade)
    sdc = args.sdc or f"constraints/{name}.{{mode}}.sdc"
    for mode in MODES:
        levels.require(sdc.format(mode=mode), f"top constraints in {mode}")
    partition_name = args.partition_folder or levels.folder_name(levels.PARTITION, args.grade)
    budgets = args.budgets or f"signoff/{partition_name}.toml"
    entries = read_port_budgets(levels.require(budgets, "partition's sign-off configuration"))
    top_netlist, top_spefs, partition_netlist, partition_spefs, label = hierarchy_views(args)
    print(f"flat timing from {label}")

    failures = []
    sessions = {}
    members = {}
    script = Path(__file__).with_name("flat_timing.tcl")
    def environment_of(mode, corner):
        return dict(os.environ,
                    CHECK_CORNER=corner,
                    CHECK_MODE=mode,
                    CHECK_TOP_NETLIST=str(top_netlist),
                    CHECK_PARTITION_NETLIST=str(partition_netlist),
                    CHECK_TOP_SPEF=str(top_spefs[corner]),
                    CHECK_PARTITION_SPEF=str(partition_spefs[corner]),
                    CHECK_SDC=sdc.format(mode=mode))

    for mode in MODES:
        for corner in levels.CORNERS:
            environment = environment_of(mode, corner)
            output = levels.run_logged(shlex.split(args.pnr) + [str(script)],
                                       out / f"flat_{mode}_{corner}.log", environment, args.timeout)
            worst, members, inside, ports, uses, constants, bits, registers = parse_session(output)
            sessions[(mode, corner)] = (inside, ports, uses, constants, bits)

            # Registers without a clock, which no slack or mean below would show
            unclocked = registers["unclocked"]
            total = registers["clocked"] + len(unclocked)
            held = registers["scan_enable"]
            note = "" if held is None else (f", scan_en held at {held[0]} loads and "
                                            f"{held[1]} clock gate pins left free")
            print(f"{mode:5s} {corner} clocks      {len(unclocked)} of {total} register clock pins "
                  f"without a clock arrival{note}")
            if unclocked:
                names = ", ".join(unclocked[:3]) + (", ..." if len(unclocked) > 3 else "")
                failures.append(f"{len(unclocked)} register clock pins without a clock arrival "
                                f"in {mode} at {corner} ({names})")
            for check in CHECKS:
                slack, endpoint = worst[check]
                print(f"{mode:5s} {corner} {check:5s} worst {text(slack):>7s} ps at {endpoint}")
                if slack is None:
                    failures.append(f"no {check} path timed in {mode} at {corner}")
                elif slack < 0:
                    failures.append(f"{check} {slack:+.0f} ps in {mode} at {corner} at {endpoint}")

    # Instances
    for instance in levels.INSTANCES:
        figures = []
        for check in CHECKS:
            value = low(sessions[key][0].get((instance, check)) for key in sessions)
            figures.append(f"{check} {text(value)} ps")
            if value is None:
                failures.append(f"no {check} path timed into {instance}")
        print(f"{instance} inside: {', '.join(figures)}")

    # Ports
    groups = {group for group, _ in members.values()}
    if groups != set(GROUP_TITLES):
        raise levels.CheckError(f"port groups {sorted(groups)} differ from {sorted(GROUP_TITLES)}")
    figures = {}
    for port, (group, direction) in members.items():
        for instance in levels.INSTANCES:
            row = {"budget": budget_pair(entries, port, direction)}
            for check in CHECKS:
                row[check] = low(session[1].get((instance, port, check))
                                 for session in sessions.values())
            for mode in MODES:
                suffix = "" if mode == "func" else f"_{mode}"
                row["use_max" + suffix] = high(session[2].get((instance, port, "max"))
                                               for key, session in sessions.items() if key[0] == mode)
                row["use_min" + suffix] = low(session[2].get((instance, port, "min"))
                                              for key, session in sessions.items() if key[0] == mode)
            states = {session[3].get((instance, port)) for session in sessions.values()}
            if None not in states:
                row["budget"] += ", " + " or ".join(sorted(states))
            elif row["setup"] is None and row["hold"] is None:
                failures.append(f"no timed path through {instance}/{port}")
            figures[(port, instance)] = row

    # Groups, and what the top uses of each budget
    print(f"{'ports':18s} {'budget (ps)':20s} {'use, func (ps)':>14s}  {'use, shift':>14s}  " +
          "  ".join(f"{instance:>13s}" for instance in levels.INSTANCES))
    for group, title in GROUP_TITLES.items():
        ports = [port for port, (owner, _) in members.items() if owner == group]
        budgets = sorted({figures[(port, levels.INSTANCES[0])]["budget"] for port in ports})
        uses = []
        for suffix in ("", "_shift"):
            use_min = low(figures[(port, instance)]["use_min" + suffix]
                          for port in ports for instance in levels.INSTANCES)
            use_max = high(figures[(port, instance)]["use_max" + suffix]
                           for port in ports for instance in levels.INSTANCES)
            uses.append(f"{text(use_min):>6s} /{text(use_max):>6s}")
        slacks = []
        for instance in levels.INSTANCES:
            setup = low(figures[(port, instance)]["setup"] for port in ports)
            hold = low(figures[(port, instance)]["hold"] for port in ports)
            slacks.append(f"{text(setup):>6s}/{text(hold):>6s}")
        print(f"{title:18s} {', '.join(budgets):20s} {uses[0]}  {uses[1]}  " + "  ".join(slacks))

    # Budgets that the top uses beyond their figures, in either mode, which
    # flat timing still passes where the partition's side is shorter than
    # its budget. With --hold-budgets each is a miss, and each use within the
    # margins is one too unless the short list names it.
    rows = margin_rows(sessions, members, entries, args.margins)
    listed = read_short_list(args.short_list) if args.short_list else {}
    worst = {}
    for row in rows:
        key = (row["instance"], row["port"], row["bound"], row["mode"])
        if key not in worst or row["left"] < worst[key]["left"]:
            worst[key] = row
    for key, row in sorted(worst.items()):
        where = f"{row['instance']}/{row['port']} in {row['mode']} at {row['corner']}"
        if row["left"] < 0:
            word = "maximum" if row["bound"] == "max" else "minimum"
            print(f"over budget: {where} needs {row['use']:.0f} ps against its {word} {row['budget']} ps")
            if args.hold_budgets:
                failures.append(f"{where} over its {word} of {row['budget']} ps by {-row['left']:.0f} ps")
            continue
        margin = args.margins[0] if row["bound"] == "max" else args.margins[1]
        note = "listed" if key[:3] in listed else "not listed"
        print(f"short of margin: {where} leaves {row['left']:.0f} ps of {margin} ps "
              f"at its {row['bound']} {row['budget']} ps ({note})")
        if args.hold_budgets and key[:3] not in listed:
            failures.append(f"{where} leaves {row['left']:.0f} ps of the {margin} ps margin")
    for key, (left, reason) in sorted(listed.items()):
        if not any(found[:3] == key for found in worst):
            print(f"listed but within margin: {'/'.join(key[:2])} {key[2]} (listed at {left:+.0f} ps)")
    print(f"{len(worst)} port bounds of the instances and modes within the margins of "
          f"{args.margins[0]} / {args.margins[1]} ps, "
          f"{sum(1 for row in worst.values() if row['left'] < 0)} over budget")
    margins_file = out / "margins.csv"
    write_margins(margins_file, rows, args.margins, label)
    print(f"wrote {margins_file}")
    if args.paths and rows:
        report_paths(args, rows, out, environment_of)
    if args.pins:
        write_pins(args.pins, sessions, members, entries, args.run_label or label)
        print(f"wrote {args.pins}")

    table = out / "budget_table.csv"
    write_figures(table, figures, members, label)
    print(f"wrote {table}")
    if args.figures:
        write_figures(args.figures, figures, members, args.run_label or label)
        print(f"wrote {args.figures}")
    if args.rst and args.grade_figures:
        if not args.run_label:
            raise levels.CheckError("the table needs --run-label")
        grade_label, grade = read_figures(args.grade_figures)
        if args.release:
            # The other build's figures come from their file, and this
            # run's are the ECO's, for the ports that it moves
            if args.eco_threshold is None:
                raise levels.CheckError("an ECO's table on another build needs --eco-threshold")
            release_label, release = read_figures(args.release)
            write_partition_rst(args.rst, members, grade, release, grade_label, release_label,
                                args.title, args.make_target, figures, args.run_label,
                                args.eco_number, args.eco_threshold)
        else:
            write_partition_rst(args.rst, members, grade, figures, grade_label, args.run_label,
                                args.title, args.make_target)
        print(f"wrote {args.rst}")
    elif args.rst:
        if not args.before or not args.run_label:
            raise levels.CheckError("the table needs --before and --run-label")
        before_label, before = read_figures(args.before)
        if args.release and args.eco1:
            # The frozen set's and ECO 1's figures come from their files, and
            # this run's are ECO 2's, for the ports that it touches
            after_label, after = read_figures(args.release)
            eco1_label, eco1 = read_figures(args.eco1)
            unknown = set(args.eco2_ports) - set(members)
            if not args.eco2_ports or unknown:
                raise levels.CheckError(f"--eco2-ports names no port or unknown ports: {sorted(unknown)}")
            write_rst(args.rst, members, before, after, before_label, after_label,
                      eco1, eco1_label, figures, args.run_label, args.eco2_ports)
        elif args.release:
            # The frozen set's figures come from their file, and this run's
            # are the ECO's
            after_label, after = read_figures(args.release)
            write_rst(args.rst, members, before, after, before_label, after_label,
                      figures, args.run_label, title=args.title, target=args.make_target,
                      eco_number=args.eco_number, eco_threshold=args.eco_threshold)
        else:
            write_rst(args.rst, members, before, figures, before_label, args.run_label,
                      title=args.title, target=args.make_target)
        print(f"wrote {args.rst}")

    for failure in failures[:20]:
        print(f"  {failure}")
    summary = (f"setup and hold met in {len(sessions)} mode and corner runs" if not failures
               else f"{len(failures)} miss{'es' if len(failures) > 1 else ''}, first: {failures[0]}")
    return levels.verdict("flat timing", not failures, summary)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    levels.add_source_options(parser)
    levels.add_grade_options(parser)
    parser.add_argument("--pnr", required=True, help="command that runs an OpenROAD Tcl script")
    parser.add_argument("--sdc", help="top's constraints with {mode} for the mode, by default the grade's")
    parser.add_argument("--budgets", help="partition's sign-off configuration with its port budgets, "
                        "by default the grade's or that of --partition-folder")
    parser.add_argument("--partition-folder",
                        help="name of the partition's build and sign-off folders, such as "
                        "plane_slice_900_lp, by default the grade's")
    parser.add_argument("--out", default="build/checks/flat_timing")
    parser.add_argument("--rst", help="write the budget table as reStructuredText here")
    parser.add_argument("--before", help="per-port figures of the first assembly, for the table")
    parser.add_argument("--title", default="Partition budget table", help="title of the table's page")
    parser.add_argument("--make-target", default="budget-table",
                        help="the make target named in the page's first line")
    parser.add_argument("--figures", help="write the per-port figures here as well")
    parser.add_argument("--grade-figures", help="per-port figures with the grade partition, for the "
                        "table of another build of the partition in the same top")
    parser.add_argument("--release", help="per-port figures of the frozen set's assembly, or with "
                        "--grade-figures of the other build's release, for the table of an ECO "
                        "whose figures this run gives")
    parser.add_argument("--run-label", help="the runs that this check reads, for the table")
    parser.add_argument("--eco1", help="per-port figures after ECO 1, with --release, so that "
                        "this run's figures are ECO 2's")
    parser.add_argument("--eco-number", type=int, default=1, help="the ECO's number, with --release")
    parser.add_argument("--eco-threshold", type=float,
                        help="with --release, list only the ports that the ECO moves by this many ps")
    parser.add_argument("--eco2-ports", nargs="*", default=[],
                        help="the ports of ECO 2's table")
    parser.add_argument("--margins", type=lambda text: tuple(int(v) for v in text.split(",")),
                        default=(50, 30),
                        help="margin in ps that the top keeps under each maximum and over each minimum")
    parser.add_argument("--hold-budgets", action="store_true",
                        help="fail where the top uses a budget beyond its figure, or within the margins")
    parser.add_argument("--short-list", help="ports that may stay within the margins, with reasons")
    parser.add_argument("--paths", action="store_true",
                        help="report the worst path through each port within the margins")
    parser.add_argument("--pins", help="write each partition pin's use and budgets here")
    parser.add_argument("--timeout", type=int, default=1800)
    levels.add_file_options(parser)
    args = parser.parse_args()
    return levels.main_guard("flat timing", lambda: run(args))


if __name__ == "__main__":
    sys.exit(main())
