#!/usr/bin/env python3
"""Run-time cell models of the kit for a netlist simulation.

The combinational cells are the kit's own files, copied once for each Vt
flavour. For Verilator the sequential cells are written here as behavioural
models with nonblocking updates: Verilator evaluates the kit's UDP flops as
they change, so a flop can take the new value of the flop ahead of it at the
same edge. A sequential cell of a kind not modelled here is left out, and a
netlist that uses it fails to build. With --kit-sequential the kit's own
sequential file is copied instead, for a simulator that evaluates UDPs.
"""

import argparse
import os
import re
import sys
from pathlib import Path

FLAVOURS = ("R", "L", "SL")
MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\s*\(([^)]*)\);", re.M)


def body(kind, ports):
    """Behaviour of one sequential cell, or None for a kind not modelled."""
    if re.fullmatch(r"DFF[HL]Q(N?)x\w+", kind):
        edge = "posedge" if kind.startswith("DFFH") else "negedge"
        if "QN" in ports:
            return f"  always @({edge} CLK) QN <= ~D;\n", "QN"
        return f"  always @({edge} CLK) Q <= D;\n", "Q"
    if re.fullmatch(r"SDF[HL]x\w+", kind):
        edge = "posedge" if kind.startswith("SDFH") else "negedge"
        return f"  always @({edge} CLK) QN <= ~(SE ? SI : D);\n", "QN"
    if re.fullmatch(r"D[HL]Lx\w+", kind):
        level = "CLK" if kind.startswith("DH") else "!CLK"
        return f"  always_latch if ({level}) Q <= D;\n", "Q"
    if re.fullmatch(r"ICGx\w+", kind):
        return ("  logic enable_latched;\n"
                "  always_latch if (!CLK) enable_latched <= ENA | SE;\n"
                "  assign GCLK = CLK & enable_latched;\n"), None
    return None


def sequential(text):
    models = []
    skipped = []
    for match in MODULE.finditer(text):
        kind = match.group(1)
        ports = [port.strip() for port in match.group(2).split(",")]
        made = body(kind, ports)
        if made is None:
            skipped.append(kind)
            continue
        logic, register = made
        outputs = [port for port in ports if port in ("Q", "QN", "GCLK")]
        inputs = [port for port in ports if port not in outputs]
        declarations = "".join(
            f"  output {'logic' if port == register else 'wire'} {port};\n" for port in outputs)
        declarations += "".join(f"  input {port};\n" for port in inputs)
        models.append(f"module {kind}_ASAP7_75t_R ({', '.join(ports)});\n{declarations}{logic}endmodule\n")
    return "\n".join(models), skipped


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder of the models and their file list")
    parser.add_argument("--kit-sequential", action="store_true",
                        help="copy the kit's sequential cells instead of writing models")
    args = parser.parse_args()

    home = os.environ.get("FLOW_HOME")
    if not home:
        sys.exit("cell_models: FLOW_HOME is not set, so the ASAP7 platform cannot be found")
    source = Path(home) / "platforms" / "asap7" / "verilog" / "stdcell"
    combinational = sorted(path for path in source.glob("asap7sc7p5t_*.v") if "_SEQ_" not in path.name)
    sequential_files = sorted(source.glob("asap7sc7p5t_SEQ_*.v"))
    if not combinational or len(sequential_files) != 1:
        sys.exit(f"cell_models: the cell models in {source} are not as expected")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    if args.kit_sequential:
        seq_text, skipped = sequential_files[0].read_text(), []
    else:
        seq_text, skipped = sequential(sequential_files[0].read_text())
    if not seq_text:
        sys.exit(f"cell_models: no sequential cell found in {sequential_files[0]}")
    written = []
    for flavour in FLAVOURS:
        for path in combinational + [source / "empty.v"]:
            target = out / f"{flavour}_{path.name}"
            target.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", path.read_text()))
            written.append(target)
        target = out / f"{flavour}_sequential.sv"
        target.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", seq_text))
        written.append(target)
    (out / "cells.f").write_text("".join(f"{path.resolve()}\n" for path in written))
    print(f"cell_models: {len(written)} files in {out}; sequential kinds not modelled: {', '.join(skipped) or 'none'}")


if __name__ == "__main__":
    main()
