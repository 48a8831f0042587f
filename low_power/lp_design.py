#!/usr/bin/env python3
"""Write the design files of the low-power partition and of release 1.4's top that holds it.

The partition is tested where it stands, in release 1.4's top (ECO 2's and
ECO 3's patches) with that top's bench and runs, as the grade's partition is
in grade/grade_design.py. The top's design file is release 1.4's with the
partition's files swapped for the low-power partition's.
"""

import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="release 1.4's top design file, at the grade's periods")
    parser.add_argument("--released", required=True, help="the released partition's design file")
    parser.add_argument("--partition", required=True, help="the low-power partition's design file")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    top = json.loads(Path(args.top).read_text())
    released = json.loads(Path(args.released).read_text())
    partition = json.loads(Path(args.partition).read_text())
    if len(top["clocks"]) != 1 or len(partition["clocks"]) != 1:
        sys.exit("lp_design: each design file must hold one clock, clk")

    own = set(released["files"])
    missing = [name for name in released["files"] if name not in top["files"]]
    if missing:
        sys.exit("lp_design: the top's design file lacks the released partition's " + ", ".join(missing))
    # The top's own files. The common folder's files stay, since the top's
    # own units use them too (the sequence table's register file).
    top_rtl = [name for name in top["files"] if name not in own or name.startswith("rtl/common/")]
    lp_top = json.loads(json.dumps(top))
    lp_top["files"] = partition["files"] + [name for name in top_rtl if name not in partition["files"]]

    # The partition's bench holds the top's files less the partition's own,
    # the top's register-file model, then the top's bench
    models = [name for name in released["bench"]["files"] if name.startswith("models/")]
    lp_partition = json.loads(json.dumps(partition))
    lp_partition["bench"] = json.loads(json.dumps(released["bench"]))
    lp_partition["bench"]["files"] = ([name for name in top_rtl if name not in partition["files"]]
                                      + models + top["bench"]["files"])
    lp_partition["bench"]["plusargs"] = list(top["bench"]["plusargs"])
    lp_partition["model"] = top["model"]
    lp_partition["flow"] = {"config": "flow/plane_slice_900_lp/config.mk",
                            "sdc": ["constraints/plane_slice_900.func.sdc"]}
    for design in (lp_top, lp_partition):
        for clock in design["clocks"]:
            clock["period_ns"] = args.period_ns
            clock["target_ns"] = args.period_ns

    out = Path(args.out)
    for name, design in (("voqd", lp_top), ("plane_slice", lp_partition)):
        folder = out / name
        folder.mkdir(parents=True, exist_ok=True)
        (folder / "design.json").write_text(json.dumps(design, indent=2) + "\n")
        print(f"{folder / 'design.json'}: {len(design['files'])} files, clk at {args.period_ns} ns, "
              f"{len(design['bench']['plusargs'])} bench runs")


if __name__ == "__main__":
    main()
