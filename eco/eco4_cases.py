#!/usr/bin/env python3
"""Run the bench of an ECO 4 design copy and judge the AXI reset write cases.

The simulator is tools/simulate.sh with SIM_RUN from the environment, and
Verilator builds the same files as sign-off's bench does. With --expect the
run of the new test is judged: fix (every case passes), released (every case
whose released result differs from the fix fails by name with the released
result, and every other case passes), killed (a mutant, which some case
must fail, and each case named by --killed-by among them) or stopped (a
faulty copy, whose run must stop first at the failure of the named RTL
assertion, reported in Verilator's words).
With --all-runs every run of the design file must end with BENCH PASS.
"""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

TEST = "axi_reset_write"
PEEKS = "VOQD_RTL_PEEKS"
MODELS = ("models/sram", "models/cells")
CASE_PASSED = re.compile(r"^case (\S+): passed: .*?(and the released RTL too)?$", re.M)
CASE_FAILED = re.compile(r"^CASE FAIL (\S+): (.*)$", re.M)
CASE_UNSEEN = re.compile(r"^case (\S+): not observed", re.M)
ASSERTION_FAILED = re.compile(r"^(?:\[(\d+)\] )?%Error: (\S+): Assertion failed in (\S+?):")


def files_of(design):
    models = sorted(str(path) for folder in MODELS for path in Path(folder).glob("*.sv"))
    return design["files"] + models + design["bench"]["files"]


def runs_of(design, all_runs):
    """Plusargs of each run. The new test runs alone, with the other words of its entry."""
    entries = design["bench"]["plusargs"]
    if all_runs:
        return entries
    for entry in entries:
        words = entry.split()
        tests = next((word for word in words if word.startswith("+test=")), "")
        if TEST in tests[len("+test="):].split(","):
            return [" ".join([f"+test={TEST}"] + [word for word in words if word != tests])]
    sys.exit(f"eco4_cases: no run of {TEST} in the design file")


def log_name(plusargs):
    return re.sub(r"[^A-Za-z0-9=]+", "_", plusargs)[:60].strip("_") + ".log"


def verilator_build(files_list, out, peeks):
    folder = out / "verilator"
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", "1ns/1ps", "--top-module", "voqd_tb", "-j", "4",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "-f", str(files_list), "-Mdir", str(folder / "obj"), "-o", "voqd_tb"]
    if peeks:
        command.append(f"+define+{PEEKS}")
    folder.mkdir(parents=True, exist_ok=True)
    with open(folder / "build.log", "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            sys.exit(f"eco4_cases: the Verilator build failed, see {folder / 'build.log'}")
    return folder / "obj" / "voqd_tb"


def run(runner, program, files_list, plusargs, log, peeks, sim_options):
    if runner == "verilator":
        command = [str(program)] + shlex.split(plusargs)
    else:
        options = " ".join(([f"+define+{PEEKS}"] if peeks else []) + shlex.split(sim_options))
        command = ["tools/simulate.sh", f"files={files_list}", "top=voqd_tb", "timescale=1ns/1ps",
                   f"options={options}", f"plusargs={plusargs}"]
    with open(log, "w") as handle:
        try:
            subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=900)
        except subprocess.TimeoutExpired:
            handle.write("\neco4_cases: time-out\n")
    return Path(log).read_text(errors="replace")


def verdict(text):
    lines = [line for line in text.splitlines() if not line.startswith("- ")]
    failed = [line for line in lines if line.startswith("BENCH FAIL")]
    passed = bool(lines) and lines[-1] == "BENCH PASS" and not failed
    return passed, failed[0] if failed else (lines[-1] if lines else "no output")


def judge_stop(text, label, assertion):
    """The first failure of the run must be the named assertion."""
    last_case = "none"
    for line in text.splitlines():
        found = ASSERTION_FAILED.match(line)
        if found:
            scope = found[3]
            if scope.split(".")[-1] == assertion:
                print(f"PASS {label}: the run stopped at {scope} ({found[2]}, time {found[1]}), "
                      f"after case {last_case}")
                return True
            print(f"FAIL {label}: the first failure is another assertion, {scope}")
            return False
        if line.startswith(("CASE FAIL", "BENCH FAIL", "BENCH PASS")):
            print(f"FAIL {label}: the run reached '{line[:120]}' before {assertion} failed")
            return False
        case = CASE_PASSED.match(line)
        if case:
            last_case = case[1]
    print(f"FAIL {label}: {assertion} never failed")
    return False


def judge_cases(text, expect, label, killed_by):
    passed, last = verdict(text)
    fix_passed = CASE_PASSED.findall(text)
    failed = CASE_FAILED.findall(text)
    unseen = CASE_UNSEEN.findall(text)
    total = re.search(rf"^check: {TEST}: (\d+) cases", text, re.M)
    summary = re.search(rf"^BENCH FAIL: {TEST}: (\d+) of (\d+) cases differ", text, re.M)
    count = int(total[1]) if total else int(summary[2]) if summary else 0
    problems = []
    if count == 0 or count != len(fix_passed) + len(failed) + len(unseen):
        problems.append(f"the run ended before every case was judged ({last})")
    if unseen:
        problems.append("cases not observed, the peeks are missing: " + ", ".join(unseen))

    if expect == "fix":
        if not passed:
            problems.append(f"the run did not pass: {last}")
        for name, reason in failed:
            print(f"FAIL {label} {name}: {reason}")
        if problems or failed:
            for problem in problems:
                print(f"FAIL {label}: {problem}")
            return False
        print(f"PASS {label}: {count} cases as the fix gives, BENCH PASS")
        return True

    if expect == "released":
        ok = not problems and summary is not None
        for name, reason in failed:
            if reason.endswith(", as released"):
                print(f"PASS {label} {name} fails as the released RTL gives: {reason.split(': seen as')[0]}")
            else:
                print(f"FAIL {label} {name} fails, but not as the released RTL should: {reason}")
                ok = False
        for name, released_too in fix_passed:
            if not released_too:
                print(f"FAIL {label} {name} passed, where the released RTL should differ from the fix")
                ok = False
        if summary is None:
            problems.append(f"no case failed: {last}")
        for problem in problems:
            print(f"FAIL {label}: {problem}")
        if ok:
            print(f"PASS {label}: {len(failed)} of {count} cases fail as the released RTL gives, the other {len(fix_passed)} as the fix")
        return ok

    killers = [name for name, _ in failed]
    missing = [name for name in killed_by if name not in killers]
    if killers and missing:
        print(f"FAIL {label}: killed by " + ", ".join(killers) + ", but not by " + ", ".join(missing))
        return False
    if killers:
        print(f"PASS {label}: killed by " + ", ".join(killers))
        return True
    if missing:
        print(f"FAIL {label}: not killed by " + ", ".join(missing) + f": {last}")
        return False
    if not passed:
        print(f"PASS {label}: killed, the run failed outside the cases: {last}")
        return True
    print(f"FAIL {label}: survived, every case passed")
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--runner", choices=("simulator", "verilator"), required=True)
    parser.add_argument("--expect", choices=("fix", "released", "killed", "stopped"))
    parser.add_argument("--all-runs", action="store_true")
    parser.add_argument("--label", default="eco4_cases")
    parser.add_argument("--killed-by", default="", help="cases that a mutant must fail, comma-separated")
    parser.add_argument("--sim-options", default="", help="more options of the simulator")
    parser.add_argument("--assertion", default="", help="with --expect stopped: the assertion that must stop the run")
    args = parser.parse_args()
    if args.all_runs == bool(args.expect):
        sys.exit("eco4_cases: give either --expect or --all-runs")
    if (args.expect == "stopped") != bool(args.assertion):
        sys.exit("eco4_cases: --assertion goes with --expect stopped")

    design = json.loads(Path(args.design).read_text())
    period = design["clocks"][0]["period_ns"]
    out = Path(args.out) / args.runner
    out.mkdir(parents=True, exist_ok=True)
    files_list = out / "files.f"
    files_list.write_text("\n".join(files_of(design)) + "\n")
    peeks = not args.all_runs
    program = verilator_build(files_list, out, peeks) if args.runner == "verilator" else None

    ok = True
    for plusargs in runs_of(design, args.all_runs):
        plusargs = f"{plusargs} +period_ns={period}"
        log = out / log_name(plusargs)
        text = run(args.runner, program, files_list, plusargs, log, peeks, args.sim_options)
        label = f"{args.label} ({args.runner})"
        if args.all_runs:
            passed, last = verdict(text)
            print(f"{'PASS' if passed else 'FAIL'} {label} {plusargs[:70]}: {last[:160]}")
            ok = ok and passed
        elif args.expect == "stopped":
            ok = judge_stop(text, label, args.assertion) and ok
            print(f"  log: {log}")
        else:
            ok = judge_cases(text, args.expect, label, [name for name in args.killed_by.split(",") if name]) and ok
            print(f"  log: {log}")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
