#!/usr/bin/env python3
"""Tables of the workload's sustained rate against the transmitters' buffer.

Runs the workload bench built by `make rate-capacity` for each buffer size
and seed, with the interface's window of 1,000 cycles, and once per size
with a long window at the first seed. Every run must end with BENCH PASS and
report every figure; otherwise the table is not written and the exit code
is 1. Writes table.txt and runs.csv in the given folder.
"""

import argparse
import concurrent.futures
import csv
import pathlib
import re
import subprocess
import sys

FIGURES = ("cells_per_kcycle", "window_cycles", "window_departures",
           "window_held_start", "window_held_end", "window_empty_cycles")
GOAL = 3980


def run(folder, size, seed, cycles):
    name = f"seed_{seed}" if cycles == 1000 else f"seed_{seed}_window_{cycles}"
    log = folder / str(size) / f"{name}.log"
    with open(log, "w") as out:
        subprocess.run([str(folder / str(size) / "voqd_tb"), "+test=workload",
                        f"+seed={seed}", "+period_ns=1.25",
                        f"+window_cycles={cycles}"],
                       stdout=out, stderr=subprocess.STDOUT, check=False)
    text = log.read_text(errors="replace").splitlines()
    figures = {}
    for line in text:
        found = re.fullmatch(r"FIGURE (\w+) (-?\d+)", line)
        if found:
            figures[found.group(1)] = int(found.group(2))
    last = [line for line in text if not line.startswith("- ")]
    problems = []
    if not last or last[-1] != "BENCH PASS":
        problems.append("did not end with BENCH PASS")
    missing = [f for f in FIGURES if f not in figures]
    if missing:
        problems.append("no figure " + ", ".join(missing))
    elif figures["window_cycles"] != cycles:
        problems.append(f"window of {figures['window_cycles']} cycles, not {cycles}")
    return size, seed, cycles, figures, problems, log


def span(values):
    low, high = min(values), max(values)
    return f"{low}" if low == high else f"{low} to {high}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--dir", required=True, type=pathlib.Path)
    parser.add_argument("--sizes", required=True, nargs="+", type=int)
    parser.add_argument("--seeds", required=True, nargs="+", type=int)
    parser.add_argument("--long-cycles", required=True, type=int)
    parser.add_argument("--jobs", type=int, default=8)
    args = parser.parse_args()

    jobs = [(size, seed, 1000) for size in args.sizes for seed in args.seeds]
    jobs += [(size, args.seeds[0], args.long_cycles) for size in args.sizes]
    results = []
    failed = False
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        for size, seed, cycles, figures, problems, log in pool.map(
                lambda job: run(args.dir, *job), jobs):
            if problems:
                print(f"rate-capacity: buffer {size} seed {seed} window {cycles}: "
                      f"{'; '.join(problems)} ({log})")
                failed = True
            results.append((size, seed, cycles, figures))
    if failed:
        return 1

    with open(args.dir / "runs.csv", "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(("buffer", "seed") + FIGURES)
        for size, seed, cycles, figures in results:
            writer.writerow((size, seed) + tuple(figures[f] for f in FIGURES))

    lines = [f"Window of 1,000 cycles after 400 cycles of the workload, seeds "
             f"{args.seeds[0]} to {args.seeds[-1]}",
             f"{'buffer':>6}  {'descriptors sent':>16}  {'below ' + str(GOAL):>10}  "
             f"{'departures':>10}  {'held change':>11}  {'empty cycles':>12}"]
    for size in args.sizes:
        rows = [f for s, _, c, f in results if s == size and c == 1000]
        sent = [f["cells_per_kcycle"] for f in rows]
        lines.append(
            f"{size:>6}  {span(sent):>16}  {sum(v < GOAL for v in sent):>10}  "
            f"{span([f['window_departures'] for f in rows]):>10}  "
            f"{span([f['window_held_end'] - f['window_held_start'] for f in rows]):>11}  "
            f"{span([f['window_empty_cycles'] for f in rows]):>12}")
    same = sum(f["cells_per_kcycle"] == f["window_departures"] + f["window_held_end"]
               - f["window_held_start"] for _, _, _, f in results)
    lines += ["", f"descriptors sent = departures + held change in {same} of {len(results)} runs"]
    lines += ["",
              f"Window of {args.long_cycles:,} cycles after 400 cycles of the workload, "
              f"seed {args.seeds[0]}",
              f"{'buffer':>6}  {'sent per 1,000':>14}  {'departures per 1,000':>20}  "
              f"{'empty cycles':>12}"]
    for size, seed, cycles, f in results:
        if cycles != args.long_cycles:
            continue
        lines.append(
            f"{size:>6}  {f['cells_per_kcycle'] * 1000 / cycles:>14.1f}  "
            f"{f['window_departures'] * 1000 / cycles:>20.1f}  "
            f"{f['window_empty_cycles']:>12}")
    (args.dir / "table.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
