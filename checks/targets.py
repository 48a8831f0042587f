#!/usr/bin/env python3
"""Targets of the specification that the sign-off command does not measure."""

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

import levels

# The floorplan check is the layout's own script. It is imported for its DEF
# and settings readers, and leaves no bytecode in its folder.
sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
import check_floorplan  # noqa: E402

IR_KEYS = {levels.PARTITION: "partition", levels.TOP: "top"}
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")


class Report:
    def __init__(self):
        self.failures = []
        self.count = 0

    def check(self, name, passed, text):
        self.count += 1
        print(f"{'ok  ' if passed else 'FAIL'} {name}: {text}")
        if not passed:
            self.failures.append(f"{name}: {text}")


def floorplan(report, block, definition, flow, settings, block_dir, used_spares=None):
    """The floorplan check of the routed layout, with its items counted here."""
    script = Path(check_floorplan.__file__)
    extra = ["--used-spares", used_spares] if used_spares else []
    result = subprocess.run([sys.executable, str(script), "--block", block, "--flow", flow,
                             "--settings", settings, "--routed", "--block-dir", str(block_dir),
                             *extra, str(definition)],
                            capture_output=True, text=True, check=False)
    lines = result.stdout.splitlines()
    closing = [line for line in lines if re.fullmatch(r"\d+ passed, \d+ failed", line)]
    if not closing:
        report.check(f"{block} floorplan", False,
                     f"the floorplan check ended without its count: {result.stderr.strip()[-200:]}")
        return
    faults = [line[5:] for line in lines if line.startswith("FAIL ")]
    for fault in faults:
        report.check(f"{block} floorplan", False, fault)
    if faults:
        print(f"     {block} floorplan: {closing[0]} ({definition})")
    else:
        report.check(f"{block} floorplan", result.returncode == 0 and closing[0].endswith(" 0 failed"),
                     f"{closing[0]} ({definition})")


def cell_counts(design):
    cells = slvt = 0
    for component in design["components"].values():
        master = component["master"]
        flavour = STANDARD_CELL.search(master)
        if not flavour or master.startswith(PHYSICAL_ONLY):
            continue
        cells += 1
        slvt += flavour.group(1) == "SL"
    return cells, slvt


def slvt_share(report, designs, limit):
    counts = {block: cell_counts(design) for block, design in designs.items()}
    for block, (cells, slvt) in counts.items():
        share = 100 * slvt / cells if cells else 100.0
        report.check(f"{block} SLVT", cells > 0 and share <= limit,
                     f"{slvt} of {cells} cells, "
                     f"{share:.1f}% (limit {limit:g}%)")
    if len(counts) == 2:
        copies = len(levels.INSTANCES)
        cells = counts[levels.TOP][0] + copies * counts[levels.PARTITION][0]
        slvt = counts[levels.TOP][1] + copies * counts[levels.PARTITION][1]
        share = 100 * slvt / cells if cells else 100.0
        report.check("whole design SLVT", cells > 0 and share <= limit,
                     f"{slvt} of {cells} cells with four partitions, {share:.1f}% (limit {limit:g}%)")


def keepout_wires(report, design, settings):
    """Signal wires up to the keep-out's top layer that cross the keep-out.

    The floorplan check looks at the wires' vertices only, so a straight wire
    that passes right through is found here.
    """
    die = design["die"]
    size = float(settings["keepout_size"][0])
    top = check_floorplan.layer_number(settings["keepout_top_layer"][0])
    left, bottom, right, upper = die[2] - size, die[1], die[2], die[1] + size
    units = design["units"]
    crossing = []
    for name, net in design["nets"].items():
        for layer, coords in net["wires"]:
            if check_floorplan.layer_number(layer) > top:
                continue
            points = []
            x = y = None
            for word_x, word_y in coords:
                x = x if word_x == "*" else float(word_x) / units
                y = y if word_y == "*" else float(word_y) / units
                points.append((x, y))
            segments = list(zip(points, points[1:])) or [(points[0], points[0])]
            for (x1, y1), (x2, y2) in segments:
                if (min(x1, x2) < right and max(x1, x2) > left
                        and min(y1, y2) < upper and max(y1, y2) > bottom):
                    crossing.append(f"{name} on {layer}")
                    break
            else:
                continue
            break
    report.check("voqd keep-out wires", not crossing,
                 f"{len(crossing)} signal net{'s' if len(crossing) != 1 else ''} cross"
                 f"{'' if len(crossing) != 1 else 'es'} the {size:.0f} um keep-out up to M{top}"
                 + (f", such as {crossing[:3]}" if crossing else ""))


def ir_drop(report, reports, shares, total_limit):
    figures = {}
    for block, path in reports.items():
        path = Path(path)
        if not path.is_file():
            report.check(f"{block} IR drop", False, f"no sign-off report at {path}")
            continue
        try:
            data = json.loads(path.read_text())
        except json.JSONDecodeError as error:
            report.check(f"{block} IR drop", False, f"{path} cannot be read: {error}")
            continue
        value = data.get("figures", {}).get("ir_drop_pct")
        if value is None:
            value = data.get("checks", {}).get("ir", {}).get("figures", {}).get("ir_drop_pct")
        if not isinstance(value, (int, float)):
            report.check(f"{block} IR drop", False, f"{path} has no ir_drop_pct figure")
            continue
        figures[block] = float(value)
        report.check(f"{block} IR drop", value <= shares[block],
                     f"{value:.2f}% (share {shares[block]:g}%, from {path})")
    if len(figures) == len(reports):
        total = sum(figures.values())
        report.check("IR drop of both levels", total <= total_limit,
                     f"{total:.2f}% (limit {total_limit:g}%)")


def run(args):
    report = Report()
    targets = levels.Targets(args.grade, args.targets)
    slvt_limit = targets.figure("slvt_pct")
    if not args.no_ir:
        shares = {block: targets.figure("ir_drop_pct", key) for block, key in IR_KEYS.items()}
        total_limit = targets.figure("ir_drop_pct", "total")
    names = {levels.PARTITION: levels.partition_name(args),
             levels.TOP: levels.folder_name(levels.TOP, args.grade)}

    definitions = {
        levels.PARTITION: Path(args.partition_def) if args.partition_def else None,
        levels.TOP: Path(args.top_def) if args.top_def else None,
    }
    sources = {levels.PARTITION: args.partition_source or args.source, levels.TOP: args.source}
    for block in levels.BLOCKS:
        if definitions[block] is None and not args.no_layout:
            definitions[block] = levels.layout_def(block, sources[block], args.build, args.grade, names[block])
    definitions = {block: path for block, path in definitions.items() if path}
    if definitions:
        print(f"targets from {', '.join(str(path) for path in definitions.values())}")

    designs = {}
    for block, path in definitions.items():
        levels.require(path, f"DEF of {block}")
        if not args.no_floorplan:
            floorplan(report, block, path, args.flow, names[block], Path(args.build) / names[block],
                      args.used_spares if block == levels.TOP else None)
        designs[block] = check_floorplan.read_def(path)
    if designs:
        slvt_share(report, designs, slvt_limit)
    if levels.TOP in designs:
        settings = check_floorplan.read_settings(args.flow, names[levels.TOP],
                                                 str(Path(args.build) / names[levels.TOP]))
        keepout_wires(report, designs[levels.TOP], settings)

    # The drop is read from the sign-off reports, also when the layout
    # comes from a stage
    if not args.no_ir:
        reports = {}
        given = {levels.PARTITION: args.partition_report, levels.TOP: args.top_report}
        for block in levels.BLOCKS:
            folder = (levels.signoff_folder(block, sources[block], args.build, args.grade, names[block])
                      or levels.signoff_folder(block, levels.SIGNOFF, args.build, args.grade, names[block]))
            reports[block] = given[block] or folder / "report.json"
        ir_drop(report, reports, shares, total_limit)

    if report.count == 0:
        raise levels.CheckError("nothing was checked")
    summary = (f"{report.count} items met" if not report.failures
               else f"{len(report.failures)} of {report.count} items failed, first: {report.failures[0]}")
    return levels.verdict("targets", not report.failures, summary)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    levels.add_source_options(parser)
    levels.add_grade_options(parser, targets=True)
    levels.add_partition_folder_option(parser)
    parser.add_argument("--flow", default="flow")
    parser.add_argument("--partition-def", help="partition DEF, in place of the source")
    parser.add_argument("--top-def", help="top DEF, in place of the source")
    parser.add_argument("--partition-report", help="partition's sign-off report.json")
    parser.add_argument("--top-report", help="top's sign-off report.json")
    parser.add_argument("--no-layout", action="store_true", help="only the DEFs given")
    parser.add_argument("--no-floorplan", action="store_true", help="leave out the floorplan check")
    parser.add_argument("--used-spares", help="the top's spares that an ECO used, for its floorplan check")
    parser.add_argument("--no-ir", action="store_true", help="leave out the IR drop")
    args = parser.parse_args()
    return levels.main_guard("targets", lambda: run(args))


if __name__ == "__main__":
    sys.exit(main())
