#!/usr/bin/env python3
"""Four-state simulation of voqd from reset, with no control output unknown."""

import argparse
import json
import os
import sys
from pathlib import Path

import levels

CONTROLS = 17
# One run with the SRAM models cleared, so that only the logic's own reset
# is judged, and one with them left unknown, as after power-up
RUNS = {"sram_zero": "+sram_zero", "sram_unknown": ""}


def design_files(design, extra):
    config = json.loads(Path(design).read_text())
    files = config.get("files")
    if not files:
        raise levels.CheckError(f"{design} lists no files")
    words = [f"+incdir+{Path(folder).resolve()}" for folder in config.get("inc", [])]
    for name in files + list(extra):
        words.append(str(levels.require(name, "design file").resolve()))
    return words


def watch_file(folder, names):
    """The harness's include with the registers it watches besides its outputs."""
    folder.mkdir(parents=True, exist_ok=True)
    lines = ["// Written by checks/four_state.py",
             f"localparam int WATCHED = {len(names)};",
             # one more entry than registers, so that the array is never empty
             "string watched_name [WATCHED + 1] = '{" + ", ".join(f'"{name}"' for name in names + [""]) + "};",
             "function automatic logic watched_unknown(int index);",
             "  case (index)"]
    lines += [f"    {index}: return $isunknown(dut.{name});" for index, name in enumerate(names)]
    lines += ["    default: return 1'b0;", "  endcase", "endfunction"]
    (folder / "four_state_watch.svh").write_text("\n".join(lines) + "\n")
    return folder


def judge(text, watched=0):
    known = {}
    unknown = {}
    summary = None
    for line in text.splitlines():
        words = line.split()
        if words[:1] != ["FOUR_STATE"]:
            continue
        if words[1] == "known" and len(words) == 6:
            known[words[2]] = int(words[5])
        elif words[1] == "unknown" and len(words) == 6:
            unknown[words[2]] = int(words[5])
        elif words[1] == "limit" and len(words) == 7:
            summary = (int(words[2]), int(words[4]), int(words[6]))
        else:
            raise levels.CheckError(f"unparsed line: {line}")
    if summary is None or len(known) + len(unknown) != CONTROLS + watched:
        raise levels.CheckError("the simulation ended before its summary")
    return known, unknown, summary


def run(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    models = sorted(Path(args.sram_models).glob("*.sv")) + [Path(args.cell_model)]
    harness = sorted(Path(args.harness).glob("*.sv"))
    if not harness:
        raise levels.CheckError(f"no testbench in {args.harness}")
    files = out / "files.f"
    design = levels.require(args.design or levels.grade_design(args.grade), "design file")
    watch = watch_file(out / "watch", args.watch)
    files.write_text("\n".join([f"+incdir+{watch.resolve()}"] + design_files(
        design, [str(path) for path in models + harness] + args.extra)) + "\n")

    failures = []
    first_known = 0
    for run_name, plusargs in RUNS.items():
        command = [args.sim, f"files={files}", "top=four_state_tb", f"seed={args.seed}"]
        if plusargs:
            command.append(f"plusargs={plusargs}")
        simulator_error = None
        try:
            text = levels.run_logged(command, out / f"{run_name}.log", dict(os.environ), args.timeout)
        except levels.CheckError as error:
            # The testbench stops with an error when an output stays unknown,
            # and its report is still read below
            text = (out / f"{run_name}.log").read_text(errors="replace")
            if "FOUR_STATE limit" not in text:
                raise error
            simulator_error = f"{run_name}: the testbench ended with an error"
        known, unknown, (limit, cycles, count) = judge(text, len(args.watch))
        first_known = max([first_known] + list(known.values()))
        print(f"{run_name}: {len(known)} of {CONTROLS + len(args.watch)} control outputs and watched registers known by cycle "
              f"{max(known.values(), default=0)} after the resets' release "
              f"(limit {limit}, checked to cycle {cycles})")
        for name, cycle in sorted(unknown.items()):
            print(f"  {name} unknown until cycle {cycle}")
            failures.append(f"{run_name}: {name} unknown until cycle {cycle}")
        if count and not unknown:
            failures.append(f"{run_name}: {count} unknown samples")
        if simulator_error:
            failures.append(simulator_error)
    watched = f" and {len(args.watch)} watched registers" if args.watch else ""
    summary = (f"every control output{watched} known by cycle {first_known} after the resets' release "
               f"(limit {limit}), with the SRAMs cleared and unknown" if not failures
               else f"{len(failures)} faults, first: {failures[0]}")
    return levels.verdict("four-state", not failures, summary)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sim", required=True, help="simulation command taking key=value words")
    levels.add_grade_options(parser)
    parser.add_argument("--design", help="design file, by default the grade's")
    parser.add_argument("--sram-models", default="models/sram")
    parser.add_argument("--cell-model", default="models/cells/ICGx1_ASAP7_75t_L.sv")
    parser.add_argument("--harness", default="tests/four_state")
    parser.add_argument("--extra", action="append", default=[], help="a further source file")
    parser.add_argument("--watch", action="append", default=[],
                        help="a register under the top, as u_block.name, that must be known too")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", default="build/checks/four_state")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()
    return levels.main_guard("four-state", lambda: run(args))


if __name__ == "__main__":
    sys.exit(main())
