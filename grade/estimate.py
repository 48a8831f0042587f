#!/usr/bin/env python3
"""Timing estimate of the routed databases at a grade's period: every endpoint within the window, by path class."""

import argparse
import csv
import os
import re
import shlex
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "checks"))
import levels  # noqa: E402

MODES = ("func", "shift")
CHECKS = ("setup", "hold")
CLASSES = ("partition internal", "top internal", "partition ports", "AXI and axi_phase",
           "SRAM", "scan")
GROUPS = ("lookup", "backlog", "assign", "credit_out", "desc", "dep", "credit_in", "rst_n", "scan")
VT = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PLANE = re.compile(r"^(u_plane\d)/")


class TimedPath:
    def __init__(self, words):
        self.check = words[0]
        self.slack = float(words[1])
        self.start, self.start_clock, self.start_ref = words[2], words[3], words[4]
        self.end, self.end_clock, self.end_ref = words[5], words[6], words[7]
        self.points = []
        self.group = None

    def key(self):
        return (self.check, self.start, self.end)


def parse_session(text, log):
    """END and THROUGH paths with their points, and the worst slack of each port group."""
    ends, throughs, group_worst, counts = [], [], {}, {}
    current = None
    done = False
    for line in text.splitlines():
        words = line.split()
        if not words or words[0] not in ("END", "THROUGH", "POINT", "GROUPWORST", "COUNT", "DONE"):
            continue
        try:
            if words[0] == "END":
                current = TimedPath(words[1:])
                ends.append(current)
            elif words[0] == "THROUGH":
                current = TimedPath(words[2:])
                current.group = words[1]
                throughs.append(current)
            elif words[0] == "POINT":
                current.points.append((words[1], words[2], words[3], float(words[4])))
            elif words[0] == "GROUPWORST":
                value = None if words[3] == "none" else float(words[3])
                group_worst[(words[1], words[2])] = (value, words[4] if value is not None else "-")
            elif words[0] == "COUNT":
                counts[words[1]] = int(words[2])
            else:
                done = True
        except (IndexError, ValueError, AttributeError) as error:
            raise levels.CheckError(f"unparsed line in {log}: {line}") from error
    if not done:
        raise levels.CheckError(f"the session in {log} ended before its last report")
    for check in CHECKS:
        found = sum(1 for path in ends if path.check == check)
        if counts.get(check) != found:
            raise levels.CheckError(f"{log}: {found} {check} endpoints read of {counts.get(check)}")
    return ends, throughs, group_worst


def plane_of(pin):
    match = PLANE.match(pin)
    return match.group(1) if match else None


def classify(path, throughs, level):
    """Class of an endpoint's worst path, and the port group it crosses."""
    for through in throughs.get(path.key(), []):
        if abs(through.slack - path.slack) < 0.05:
            return "partition ports", through.group.split("/")[-1]
    if "fakeregfile" in path.start_ref or "fakeregfile" in path.end_ref:
        return "SRAM", None
    scan_ports = re.compile(r"^(scan_|test_mode)")
    if ("scan_clk" in (path.start_clock, path.end_clock) or path.end.endswith("/SI")
            or scan_ports.match(path.start) or scan_ports.match(path.end)):
        return "scan", None
    if ("axi_clk" in (path.start_clock, path.end_clock) or path.start.startswith("axi_")
            or path.end.startswith("axi_")):
        return "AXI and axi_phase", None
    if level == "partition":
        return "partition internal", None
    start, end = plane_of(path.start), plane_of(path.end)
    if start is not None and start == end:
        return "partition internal", None
    return "top internal", None


def describe(path, alone=False):
    """Cells of each level on a path by Vt, and its wire delay."""
    cells = {}
    wire = 0.0
    previous = None
    for pin, ref, direction, arrival in path.points:
        if direction == "output" and ref != "port":
            level = "partition" if alone or plane_of(pin) else "top"
            match = re.search(r"_ASAP7_75t_(R|L|SL)$", ref)
            flavour = VT[match.group(1)] if match else ref
            cells.setdefault(level, {}).setdefault(flavour, 0)
            cells[level][flavour] += 1
        if direction in ("input", "port") and previous is not None and previous[2] in ("output", "port"):
            wire += arrival - previous[3]
        previous = (pin, ref, direction, arrival)
    parts = []
    for level in ("partition", "top"):
        if level in cells:
            flavours = ", ".join(f"{count} {flavour}" for flavour, count in sorted(cells[level].items()))
            parts.append(f"{level}: {flavours}")
    return "; ".join(parts) or "no cell", wire


def run_sessions(command, script, out, environment_of, sessions, timeout):
    results = {}
    for name in sessions:
        log = out / f"{name[0]}_{name[1]}.log"
        text = levels.run_logged(shlex.split(command) + [str(script)], log, environment_of(*name),
                                 timeout)
        results[name] = parse_session(text, log)
    return results


def flat_verdict(log):
    """A flat check that ran and timed every session, pass or fail, and its summary."""
    text = Path(log).read_text(errors="replace") if Path(log).is_file() else ""
    lines = [line for line in text.splitlines() if line.startswith(("PASS flat timing", "FAIL flat timing"))]
    if not lines or "could not run" in lines[-1] or "stopped with" in lines[-1]:
        raise levels.CheckError(f"the flat check in {log} did not run to its verdict")
    return lines[-1]


def read_figures(path):
    rows = {}
    with open(path) as handle:
        for row in csv.DictReader(line for line in handle if not line.startswith("#")):
            rows[(row["port"], row["instance"])] = row
    if not rows:
        raise levels.CheckError(f"no figures in {path}")
    return rows


def number(word):
    return None if word in ("none", "") else float(word)


def group_use(figures):
    """Per port group: the worst instance's maximum use, with the instance and port, and the lowest minimum."""
    uses = {}
    for (port, instance), row in figures.items():
        group = row["group"]
        high, low = number(row["use_max_ps"]), number(row["use_min_ps"])
        entry = uses.setdefault(group, {"max": None, "min": None})
        if high is not None and (entry["max"] is None or high > entry["max"][0]):
            entry["max"] = (high, instance, port)
        if low is not None and (entry["min"] is None or low < entry["min"][0]):
            entry["min"] = (low, instance, port)
    return uses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pnr", required=True, help="command that runs the flat sessions")
    parser.add_argument("--sta", required=True, help="command that runs the partition's sessions")
    parser.add_argument("--build", default="build")
    parser.add_argument("--tops", nargs="+", required=True,
                        help="name=top source:partition source, one a top")
    parser.add_argument("--sdc", required=True, help="the top's constraints, with {mode}")
    parser.add_argument("--partition-sdc", required=True, help="the partition's estimate set, with {mode}")
    parser.add_argument("--partition-source", default="signoff")
    parser.add_argument("--flat", nargs="+", default=[],
                        help="name=folder of a flat check run at the grade's period, with its log")
    parser.add_argument("--reference", nargs="+", default=[],
                        help="name=folder of the same check at the released period")
    parser.add_argument("--window", type=float, default=20.0)
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    return levels.main_guard("grade estimate", lambda: run(args))


def run(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    flow_dir = Path(__file__).resolve().parent.parent / "flow"
    here = Path(__file__).resolve().parent
    sessions = [(mode, corner) for mode in MODES for corner in levels.CORNERS]
    results = {}

    # Flat sessions of each top
    for item in args.tops:
        name, sources = item.split("=", 1)
        top_source, partition_source = sources.split(":")
        top, top_spefs = levels.views(levels.TOP, top_source, args.build)
        partition, partition_spefs = levels.views(levels.PARTITION, partition_source, args.build)

        def flat_environment(mode, corner, top=top, top_spefs=top_spefs, partition=partition,
                             partition_spefs=partition_spefs):
            return dict(os.environ, CHECK_CORNER=corner, CHECK_TOP_NETLIST=str(top),
                        CHECK_PARTITION_NETLIST=str(partition), CHECK_TOP_SPEF=str(top_spefs[corner]),
                        CHECK_PARTITION_SPEF=str(partition_spefs[corner]),
                        CHECK_SDC=str(Path(args.sdc.format(mode=mode)).resolve()),
                        ESTIMATE_WINDOW=str(args.window))
        results[name] = run_sessions(args.pnr, here / "estimate_flat.tcl", out / name,
                                     flat_environment, sessions, args.timeout)

    # The partition alone
    netlist, spefs = levels.views(levels.PARTITION, args.partition_source, args.build)

    def partition_environment(mode, corner):
        return dict(os.environ, FLOW_DIR=str(flow_dir), BLOCK=levels.PARTITION,
                    BLOCK_DIR=str((out / "partition").resolve()), CORNER=corner,
                    ESTIMATE_NETLIST=str(netlist), ESTIMATE_SPEF=str(spefs[corner]),
                    ESTIMATE_SDC=str(Path(args.partition_sdc.format(mode=mode)).resolve()),
                    ESTIMATE_WINDOW=str(args.window))
    results["partition"] = run_sessions(args.sta, here / "estimate_partition.tcl", out / "partition",
                                        partition_environment, sessions, args.timeout)

    # Classes
    levels_order = [item.split("=", 1)[0] for item in args.tops] + ["partition"]
    worst = {}
    counts = {}
    rows = []
    for level in levels_order:
        for (mode, corner), (ends, throughs, _) in results[level].items():
            by_key = {}
            for through in throughs:
                by_key.setdefault(through.key(), []).append(through)
            for path in ends:
                kind, group = classify(path, by_key, "partition" if level == "partition" else "flat")
                path.group = group
                label = kind if group is None else f"{kind}: {group}"
                rows.append([level, mode, corner, path.check, f"{path.slack:.1f}", kind, group or "-",
                             path.start, path.end])
                counted = counts.setdefault((level, label, path.check), [0, 0])
                counted[0 if path.slack < 0 else 1] += 1
                key = (level, label, path.check)
                if key not in worst or path.slack < worst[key][0].slack:
                    worst[key] = (path, mode, corner, label)
    with open(out / "endpoints.csv", "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["level", "mode", "corner", "check", "slack_ps", "class", "port_group",
                         "startpoint", "endpoint"])
        writer.writerows(rows)

    lines = [f"Endpoints within {args.window:.0f} ps, by class: worst slack in ps, "
             "failing and near endpoints, the worst path's mode, corner, ends and cells"]
    labels = sorted({key[1] for key in worst}, key=lambda label: (
        CLASSES.index(label.split(":")[0]), label))
    reports = []
    for level in levels_order:
        lines.append("")
        lines.append(f"{level}")
        for label in labels:
            for check in CHECKS:
                key = (level, label, check)
                if key not in worst:
                    continue
                path, mode, corner, _ = worst[key]
                failing, near = counts[key]
                cells, wire = describe(path, level == "partition")
                reports += [f"{level}, {label}, {check}, {mode} {corner}, slack {path.slack:+.1f} ps",
                            f"  {'arrival':>8s} {'incr':>6s}  {'cell':24s} pin"]
                previous = None
                for pin, ref, _, arrival in path.points:
                    step = 0.0 if previous is None else arrival - previous
                    reports.append(f"  {arrival:8.1f} {step:+6.1f}  {ref:24s} {pin}")
                    previous = arrival
                reports.append("")
                total = path.points[-1][3] - path.points[0][3] if path.points else 0.0
                lines.append(f"  {label:28s} {check:5s} {path.slack:+7.1f}  {failing:4d} failing "
                             f"{near:4d} near  {mode} {corner}  {path.start} -> {path.end}")
                lines.append(f"  {'':28s} path {total:.0f} ps, wire {wire:.0f} ps, {cells}")

    # Worst slack through each port group at each instance, over the sessions
    lines += ["", "Worst slack through each port group, setup / hold in ps, over both corners and modes"]
    for level in levels_order:
        places = sorted({key[0].split("/")[0] for result in results[level].values() for key in result[2]})
        if level == "partition":
            places = ["partition"]
        lines.append(f"  {level}")
        for group in GROUPS:
            cells = []
            for place in places:
                key = group if level == "partition" else f"{place}/{group}"
                pair = []
                for check in CHECKS:
                    values = [result[2][(key, check)][0] for result in results[level].values()
                              if (key, check) in result[2] and result[2][(key, check)][0] is not None]
                    pair.append(f"{min(values):+.0f}" if values else "none")
                cells.append(f"{'' if level == 'partition' else place + ' '}{pair[0]} / {pair[1]}")
            lines.append(f"    {group:11s} " + "   ".join(cells))

    # What the top uses of each port group's budget, at the worst instance
    verdicts = []
    for item in args.flat + args.reference:
        name, folder = item.split("=", 1)
        verdicts.append(f"  {name}: {flat_verdict(Path(folder) / 'flat.log')}")
    if args.flat:
        lines += ["", "Flat checks"] + verdicts
        lines += ["", "Top's use of each port group at its worst instance, func mode, max / min in ps"]
        grade = {item.split("=", 1)[0]: group_use(read_figures(Path(item.split("=", 1)[1]) / "budget_table.csv"))
                 for item in args.flat}
        reference = {item.split("=", 1)[0]: group_use(read_figures(Path(item.split("=", 1)[1]) / "budget_table.csv"))
                     for item in args.reference}
        for name in grade:
            lines.append(f"  {name}")
            for group in GROUPS:
                now = grade[name].get(group)
                before = reference.get(name, {}).get(group)
                if now is None or now["max"] is None:
                    lines.append(f"    {group:11s} none")
                    continue
                text = (f"    {group:11s} max {now['max'][0]:7.1f} at {now['max'][1]}/{now['max'][2]}, "
                        f"min {now['min'][0]:7.1f} at {now['min'][1]}/{now['min'][2]}")
                if before is not None and before["max"] is not None:
                    text += (f"; released period max {before['max'][0]:7.1f} at "
                             f"{before['max'][1]}/{before['max'][2]}, min {before['min'][0]:7.1f}")
                lines.append(text)

    (out / "worst_paths.txt").write_text("\n".join(reports))
    summary = out / "summary.txt"
    summary.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"wrote {summary} and {out / 'endpoints.csv'}")
    # The estimate has no pass mark: it ends here once every session has run
    failing = sum(value[0] for value in counts.values())
    near = sum(value[1] for value in counts.values())
    print(f"grade estimate: {len(levels_order) * len(sessions)} sessions timed, {failing} endpoints "
          f"failing and {near} within {args.window:.0f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
