#!/usr/bin/env python3
"""Write a speed grade's design files from release 1.2's, with only the clock periods changed."""

import argparse
import json
import sys
from pathlib import Path


def with_period(design, period_ns, config, sdc):
    for clock in design["clocks"]:
        clock["period_ns"] = period_ns
        clock["target_ns"] = period_ns
    design["flow"] = {"config": config, "sdc": [sdc]}
    return design


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="the patched top's design file")
    parser.add_argument("--partition", required=True, help="the partition's design file")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--grade", required=True, help="the grade's suffix, as in voqd_900")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    top = json.loads(Path(args.top).read_text())
    partition = json.loads(Path(args.partition).read_text())
    if len(top["clocks"]) != 1 or len(partition["clocks"]) != 1:
        sys.exit("grade_design: each design file must hold one clock, clk")

    # The partition is tested where it stands, in release 1.2's top with that
    # top's bench and runs: its bench files are the patched top's own files
    # without the partition's, then the top's register-file model, then the
    # patched bench.
    own = set(partition["files"])
    bench_rtl = [name for name in top["files"] if name not in own]
    models = [name for name in partition["bench"]["files"] if name.startswith("models/")]
    partition["bench"]["files"] = bench_rtl + models + top["bench"]["files"]
    partition["bench"]["plusargs"] = list(top["bench"]["plusargs"])
    partition["model"] = top["model"]

    grade = args.grade
    out = Path(args.out)
    for name, design in (("voqd", top), ("plane_slice", partition)):
        with_period(design, args.period_ns, f"flow/{name}_{grade}/config.mk",
                    f"constraints/{name}_{grade}.func.sdc")
        folder = out / name
        folder.mkdir(parents=True, exist_ok=True)
        (folder / "design.json").write_text(json.dumps(design, indent=2) + "\n")
        print(f"{folder / 'design.json'}: clk at {args.period_ns} ns, "
              f"{len(design['bench']['plusargs'])} bench runs")


if __name__ == "__main__":
    main()
