#!/usr/bin/env python3
"""Scan shift simulation through every chain of the partition and the top."""

import argparse
import os
import re
import sys
from pathlib import Path

import levels

CHAINS = {levels.PARTITION: 4, levels.TOP: 20}
# Bits compared after a chain's delay, beyond its longest possible length
MARGIN = 256
SCAN_FLOP = re.compile(r"^\s*(SDF\w+)\s+\S", re.M)


def cell_models(out):
    """Run-time copies of the kit's cell models, one for each Vt flavour.

    The platform ships RVT models only. The LVT and SLVT cells behave alike,
    so each copy renames the cells, and the UDP tables that they share go
    into a file of their own that is read once.
    """
    source = levels.platform_dir() / "verilog" / "stdcell"
    files = sorted(source.glob("asap7sc7p5t_*.v")) + [source / "empty.v"]
    if len(files) < 2:
        raise levels.CheckError(f"no cell models in {source}")
    folder = Path(out) / "cells"
    folder.mkdir(parents=True, exist_ok=True)
    primitive = re.compile(r"^primitive\s+(\w+).*?^endprimitive\b", re.S | re.M)
    primitives = {}
    written = []
    for path in files:
        text = path.read_text()
        for match in primitive.finditer(text):
            primitives.setdefault(match.group(1), match.group(0))
        text = primitive.sub("", text)
        for flavour in ("R", "L", "SL"):
            target = folder / f"{flavour}_{path.name}"
            target.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
            written.append(target)
    table = folder / "primitives.v"
    table.write_text("`timescale 1ns/10ps\n" + "\n\n".join(primitives.values()) + "\n")
    listing = folder / "cells.f"
    listing.write_text("\n".join(str(path.resolve()) for path in [table] + written) + "\n")
    return listing


def scan_flops(netlist):
    return len(SCAN_FLOP.findall(Path(netlist).read_text()))


def simulate(level, netlists, cycles, args):
    out = Path(args.out) / level
    out.mkdir(parents=True, exist_ok=True)
    config = out / "scan_config.svh"
    config.write_text(
        f"`define SCAN_CHAINS {CHAINS[level]}\n"
        f"`define SCAN_CYCLES {cycles}\n"
        + ("`define SCAN_LEVEL_TOP\n" if level == levels.TOP else ""))
    harness = Path(args.harness).resolve()
    sram_models = sorted(Path(args.sram_models).glob("*.sv"))
    if not sram_models:
        raise levels.CheckError(f"no SRAM models in {args.sram_models}")
    models = out / "models.f"
    models.write_text(Path(args.cells).read_text()
                      + "".join(f"{path.resolve()}\n" for path in sram_models))
    files = out / "files.f"
    files.write_text("\n".join(
        [f"+incdir+{out.resolve()}"]
        + [str(Path(netlist).resolve()) for netlist in netlists]
        + [str(harness)]) + "\n")
    command = [args.sim, f"files={files}", "top=scan_shift_tb", f"cells={models}"]
    text = levels.run_logged(command, out / "simulation.log", dict(os.environ), args.timeout)
    return parse_trace(text, CHAINS[level], cycles)


def parse_trace(text, chains, cycles):
    """Bits out of and into each chain, cycle by cycle, as characters."""
    outputs = [[] for _ in range(chains)]
    inputs = [[] for _ in range(chains)]
    done = False
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["SCAN_DONE"]:
            done = True
        elif words[:1] == ["SCAN"]:
            if len(words) != 4 or len(words[2]) != chains or len(words[3]) != chains:
                raise levels.CheckError(f"unparsed line: {line}")
            for chain in range(chains):
                outputs[chain].append(words[2][chains - 1 - chain].lower())
                inputs[chain].append(words[3][chains - 1 - chain].lower())
    if not done or len(outputs[0]) != cycles:
        raise levels.CheckError(f"the shift ran {len(outputs[0])} of {cycles} cycles")
    return outputs, inputs


def chain_length(outputs, inputs, longest):
    """Delay and polarity at which the output repeats the input, or a fault.

    A chain of L scan flops gives out[t] = in[t - L], inverted when L is odd,
    because every ASAP7 scan flop passes the inverse of SI to QN.
    """
    cycles = len(outputs)
    for length in range(1, longest + 1):
        window = range(length, cycles)
        seen = [outputs[t] for t in window]
        if any(bit not in "01" for bit in seen):
            continue
        straight = all(outputs[t] == inputs[t - length] for t in window)
        inverse = all(outputs[t] != inputs[t - length] for t in window)
        if straight or inverse:
            predicted_inverse = length % 2 == 1
            if inverse == predicted_inverse:
                return length, None
            return length, f"{'inverts' if inverse else 'does not invert'} against the prediction for {length} flops"
    tail = set(outputs[longest:])
    if tail <= {"0"} or tail <= {"1"}:
        return None, f"no chain (scan_out stays {tail.pop()})"
    if tail - {"0", "1"}:
        return None, "no chain (scan_out is unknown)"
    return None, "the pattern never comes out"


def chain_record(path):
    """Flops of each chain in the layout's own record of the stitching."""
    path = Path(path)
    if not path.is_file():
        return None
    counts = {}
    for line in path.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) < 3 or not words[0].isdigit() or not words[1].isdigit():
            raise levels.CheckError(f"unparsed line in {path}: {line}")
        counts[int(words[0])] = counts.get(int(words[0]), 0) + 1
    return counts


def check_level(level, netlists, expected, args, report):
    name = levels.partition_name(args) if level == levels.PARTITION else levels.folder_name(level, args.grade)
    record_file = Path(args.build) / name / "scan_chains.txt"
    if level == levels.TOP and args.top_record:
        record_file = levels.require(args.top_record, "top chain record")
    # A partition from another build is read with its own record or not at all
    if level == levels.PARTITION and args.record and getattr(args, "partition_folder", None):
        record_file = levels.require(record_file, f"chain record of {name}")
    record = chain_record(record_file) if args.record else None
    if args.record:
        print(f"{level}: " + ("no chain record, so only the flop count is compared" if record is None
                              else f"chains compared with the record of {sum(record.values())} stitched flops"
                              f" in {record_file}"))
    own = scan_flops(netlists[-1])
    longest = max([own] + [length for length in expected.values() if length]) + 1
    cycles = longest + MARGIN
    outputs, inputs = simulate(level, netlists, cycles, args)
    lengths = {}
    for chain in range(CHAINS[level]):
        length, fault = chain_length(outputs[chain], inputs[chain], longest)
        lengths[chain] = length
        if chain in expected and fault is None and length != expected[chain]:
            fault = f"{length} flops where the partition's chain has {expected[chain]}"
        elif chain not in expected and record is not None and fault is None and length != record.get(chain, 0):
            fault = f"{length} flops where the record has {record.get(chain, 0)}"
        note = ""
        if length:
            note = f"{length} flop{'s' if length > 1 else ''}, {'inverting' if length % 2 else 'not inverting'}"
        report(level, chain, fault is None, fault or note)
    own_chains = [chain for chain in lengths if chain not in expected]
    stitched = sum(lengths[chain] or 0 for chain in own_chains)
    report(level, "flops", stitched == own, f"{stitched} of its {own} scan flops on chains {own_chains[0]} to {own_chains[-1]}")
    return lengths


def run(args):
    failures = []
    lines = []

    def report(level, item, passed, text):
        name = f"{level} chain {item}" if isinstance(item, int) else f"{level} {item}"
        print(f"{'ok  ' if passed else 'FAIL'} {name}: {text}")
        if not passed:
            failures.append(f"{name}: {text}")
        lines.append(name)

    levels.grade_entry(args.grade)
    args.cells = str(cell_models(args.out))
    if args.partition_netlist:
        args.record = False
        partition = levels.require(args.partition_netlist, "partition netlist")
        top = levels.require(args.top_netlist, "top netlist") if args.top_netlist else None
        print("scan chains of the given netlists")
    else:
        partition_source = args.partition_source or args.source
        partition, _ = levels.views(levels.PARTITION, partition_source, args.build, args.pnr, args.grade,
                                    levels.partition_name(args))
        top, _ = levels.views(levels.TOP, args.source, args.build, args.pnr, args.grade)
        print(f"scan chains from {levels.hierarchy_label(args, False)}")

    lengths = check_level(levels.PARTITION, [partition], {}, args, report)
    if top:
        expected = {4 + 4 * index + chain: lengths[chain]
                    for index in range(len(levels.INSTANCES)) for chain in range(4)}
        check_level(levels.TOP, [partition, top], expected, args, report)

    summary = (f"{len(lines)} items on {'both levels' if top else 'the partition'} shift as predicted"
               if not failures else f"{len(failures)} of {len(lines)} items failed, first: {failures[0]}")
    return levels.verdict("scan shift", not failures, summary)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    levels.add_source_options(parser)
    levels.add_grade_options(parser)
    levels.add_partition_folder_option(parser)
    parser.add_argument("--pnr", help="command that runs an OpenROAD Tcl script, for a stage")
    parser.add_argument("--sim", required=True, help="simulation command taking key=value words")
    parser.add_argument("--harness", default="tests/scan/scan_shift_tb.sv")
    parser.add_argument("--sram-models", default="models/sram")
    parser.add_argument("--out", default="build/checks/scan")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--no-record", dest="record", action="store_false",
                        help="leave out the layout's record of its chains")
    parser.add_argument("--top-record", help="the top's chain record, in place of the layout's own")
    parser.add_argument("--partition-netlist", help="partition netlist, in place of the source")
    parser.add_argument("--top-netlist", help="top netlist, with --partition-netlist")
    args = parser.parse_args()
    return levels.main_guard("scan shift", lambda: run(args))


if __name__ == "__main__":
    sys.exit(main())
