#!/usr/bin/env python3
"""Edge table of one AXI4-Lite write against an assertion of axi_rst_n, on the released and fixed RTL."""

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

BENCH = "eco/reset_edges_tb.sv"
BENCH_TOP = "reset_edges_tb"
MODELS = sorted(Path("models/sram").glob("*.sv")) + [Path("models/cells/ICGx1_ASAP7_75t_L.sv")]

# Edge A1 is the first clk edge that samples the assertion
CASES = {
    "high_before": (1, "0.1 ns before A1"),
    "high_after": (1, "0.1 ns after A0"),
    "high_a3_before": (1, "0.1 ns before A1"),
    "high_a3_after": (1, "0.1 ns after A0"),
    "low_before": (0, "0.1 ns before A1"),
    "low_after": (0, "0.1 ns after A0"),
    "taken_high": (1, "0.1 ns before A1"),
    "taken_low": (0, "0.1 ns before A1"),
}
LATE_CASES = ("high_before", "high_after", "high_a3_before", "high_a3_after", "low_before", "low_after")
EARLY_CASES = ("taken_high", "taken_low")

# Takes at the last axi_clk edge before the divider stops, which leave
# write_execute high across the AXI reset
HELD_CASES = ("high_a3_before", "high_a3_after", "low_before", "low_after")

# Target, probe of its register, heading, hex digits, and the value that the
# AXI reset or the sweep leaves
TARGETS = {
    "plane_health": ("plane_health", "PLANE_HEALTH bits 3:0", 1, 0xF),
    "parity_ignore": ("parity_ignore", "parity_ignore", 1, 0x0),
    "drop_count": ("drop_count", "DROP_COUNT", 4, 0x0),
    "cont_drop_count": ("cont_drop_count", "CONT_DROP_COUNT", 4, 0x0),
    "credit_error": ("credit_error_count", "CREDIT_ERROR", 8, 0x0),
    "req_error_count": ("req_error_count", "REQ_ERROR_COUNT", 4, 0x0),
    "reach": ("reach_word", "REACH word 40", 8, 0x0),
}
GRADE_TARGETS = {
    "900": list(TARGETS),
    "800": [target for target in TARGETS if target != "parity_ignore"],
}

PROBES = {
    "axi_phase": "axi_phase",
    "axi_port_open": "u_clock_reset.axi_port_open",
    "axi_run": "u_clock_reset.axi_run",
    "axi_reset": "u_clock_reset.axi_reset",
    "write_ready": "u_axi_slave.write_ready",
    "write_execute": "u_axi_slave.write_execute",
    "write_response_valid": "u_axi_slave.write_response_valid",
    "write_commit": "u_register_block.write_commit",
    "axi_write_now": "u_reach_table.axi_write_now",
    "memory_write_enable": "u_reach_table.u_reach_memory.u_macro.wen_in",
    "sweep_active": "u_reach_table.sweep_active",
    "plane_health": "u_register_block.plane_health",
    "parity_ignore": "u_register_block.parity_ignore",
    "drop_count": "u_register_block.drop_count",
    "cont_drop_count": "u_register_block.cont_drop_count",
    "credit_error_count": "u_register_block.credit_error_count",
    "req_error_count": "u_register_block.req_error_count",
    # Byte address 0x8a0 is word 40, the low half of memory word 20
    "reach_word": "u_reach_table.u_reach_memory.u_macro.memory[20][31:0]",
}
PORT_KEYS = ("axi_clk", "port_awready", "port_wready", "port_awvalid", "port_wvalid", "port_bvalid")
FIRST_EDGE = -4

# Columns that every target's run of one case must give alike
COMMON = ("take", "handshake", "write_execute", "write_commit", "axi_run", "axi_reset", "response")
PENDING_COMMON = ("pulse", "first_phase", "axi_run", "axi_reset", "sweep_active")

DESIGN_TITLES = {
    ("release", "900"): "1.5",
    ("fix", "900"): "1.5 + fix",
    ("release", "800"): "1.2",
    ("fix", "800"): "1.2 + fix",
}


class EdgeError(Exception):
    """A run that cannot give its row, which fails the table."""


def grade_probes(grade):
    return [name for name in PROBES if name != "parity_ignore" or grade == "900"]


def write_probes(folder, names):
    """The bench's include, one probe a line, so that the line of a compile error names its probe."""
    folder.mkdir(parents=True, exist_ok=True)
    lines = ["// Written by eco/reset_edges.py",
             f"localparam int PROBES = {len(names)};",
             "function automatic logic [63:0] probe_value(int index);"]
    first_line = len(lines) + 1
    lines += [f"  if (index == {index}) return dut.{PROBES[name]};" for index, name in enumerate(names)]
    lines += ["  return '0;", "endfunction",
              "string probe_name [PROBES] = '{" + ", ".join(f'"{name}"' for name in names) + "};"]
    (folder / "edge_probes.svh").write_text("\n".join(lines) + "\n")
    return {first_line + index: name for index, name in enumerate(names)}


def write_file_list(folder, design_path, probe_folder):
    design = json.loads(Path(design_path).read_text())
    words = [f"+incdir+{probe_folder.resolve()}"]
    words += [f"+incdir+{Path(name).resolve()}" for name in design.get("inc", [])]
    for name in design["files"] + [str(path) for path in MODELS] + [BENCH]:
        path = Path(name)
        if not path.is_file():
            raise EdgeError(f"{name} of {design_path} does not exist")
        words.append(str(path.resolve()))
    (folder / "files.f").write_text("\n".join(words) + "\n")
    return float(design["clocks"][0]["period_ns"])


def simulate(args, folder, design, case, target, period, probe_lines):
    log = folder / f"{case}.{target}.log"
    command = [args.sim, f"files={folder / 'files.f'}", f"top={BENCH_TOP}", "timescale=1ns/1fs",
               f"plusargs=+case={case} +target={target} +period_ns={period}"]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired as error:
        raise EdgeError(f"{design} {case} {target}: the simulation did not end in {args.timeout} s") from error
    except OSError as error:
        raise EdgeError(f"{design} {case} {target}: the simulation did not run: {error}") from error
    text = result.stdout + result.stderr
    log.write_text(text)
    if result.returncode != 0 or "MARK end" not in text:
        missing = sorted({probe_lines[int(number)] for number in
                          re.findall(r"edge_probes\.svh:(\d+)", text) if int(number) in probe_lines})
        if missing:
            raise EdgeError(f"{design}: probe {', '.join(f'{name} ({PROBES[name]})' for name in missing)} "
                            f"is missing from the RTL, so the simulation did not run (see {log})")
        failed = [line for line in text.splitlines() if line.startswith("EDGES_FAIL")]
        reason = failed[0] if failed else f"exit code {result.returncode}, no end mark"
        raise EdgeError(f"{design} {case} {target}: the simulation did not run to its end ({reason}, see {log})")
    return text, log


def parse(text, names, where):
    marks = {}
    edges = {}
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if words[:1] == ["MARK"]:
            match = re.fullmatch(r"after=(\d+)", words[2]) if len(words) == 3 else None
            if not match:
                raise EdgeError(f"{where}:{number}: mark cannot be parsed: {line}")
            marks[words[1]] = int(match.group(1))
        elif words[:1] == ["EDGE"]:
            if len(words) < 2 or not words[1].isdigit():
                raise EdgeError(f"{where}:{number}: edge number cannot be parsed: {line}")
            values = {}
            for word in words[2:]:
                key, equals, value = word.partition("=")
                if not equals or not re.fullmatch(r"[0-9a-f]+", value):
                    raise EdgeError(f"{where}:{number}: value of {key or word} cannot be parsed: {word}")
                values[key] = int(value, 16)
            missing = [key for key in list(PORT_KEYS) + names if key not in values]
            if missing:
                raise EdgeError(f"{where}:{number}: probe {', '.join(missing)} missing from edge {words[1]}")
            edges[int(words[1])] = values
    for mark in ("assert", "release", "end"):
        if mark not in marks:
            raise EdgeError(f"{where}: no {mark} mark")
    return marks, edges


def label(number, release_edge=None):
    """Edge An, and from R, the first edge that samples the release, also R+n."""
    if release_edge is None or number < release_edge:
        return f"A{number}"
    offset = number - release_edge
    return f"A{number} (R{f'+{offset}' if offset else ''})"


def rises(series, first, last):
    return [number for number in range(first + 1, last + 1) if series(number) and not series(number - 1)]


def changes(series, first, last, release_edge=None):
    """Edges at which a one-bit series changes, as ↑A1 ↓A3."""
    words = []
    for number in range(first + 1, last + 1):
        if series(number) != series(number - 1):
            words.append(("↑" if series(number) else "↓") + label(number, release_edge))
    return " ".join(words) or "none"


class Run:
    """One write of one target in one case, with its edges counted from A1."""

    def __init__(self, marks, edges, where):
        shift = marks["assert"]
        self.edges = {number - shift: values for number, values in edges.items()}
        self.release = marks["release"] - shift
        self.release_edge = self.release + 1
        self.first = FIRST_EDGE
        self.last = max(self.edges)
        missing = [number for number in range(self.first - 1, self.last + 1) if number not in self.edges]
        if missing:
            raise EdgeError(f"{where}: edges {label(missing[0])} to {label(missing[-1])} were not printed")

    def value(self, key, number):
        return self.edges[number][key]

    def bit(self, key):
        return lambda number: self.value(key, number) & 1

    def takes(self):
        """Edges at which the slave takes the write: axi_clk rises with its ready and both valids."""
        return [number for number in range(self.first, self.last + 1)
                if self.value("axi_clk", number) and self.value("write_ready", number - 1)
                and self.value("port_awvalid", number) and self.value("port_wvalid", number)]

    def effects(self, key, reset_value):
        """Changes of a target's register, each with its cause: the write, the AXI reset or the sweep."""
        found = []
        for number in range(self.first, self.last + 1):
            before = self.value(key, number - 1)
            after = self.value(key, number)
            if after == before:
                continue
            if key == "reach_word" and after == reset_value and self.value("sweep_active", number - 1):
                cause = "sweep"
            elif after == reset_value and self.value("axi_reset", number - 1):
                cause = "reset"
            else:
                cause = "write"
            found.append((number, after, cause))
        return found


def describe(run, target):
    key, _, digits, reset_value = TARGETS[target]
    release_edge = run.release_edge

    def at(number):
        return label(number, release_edge)

    def edges_of(name):
        return changes(run.bit(name), run.first, run.last, release_edge)

    takes = run.takes()
    take = " ".join(at(number) for number in takes) or "none"
    handshake = "none"
    if takes:
        shown = [number for number in takes
                 if run.value("port_awready", number) and run.value("port_wready", number)]
        handshake = "yes" if shown else "no"
    # Port samples are taken before their edge, so each gives the value after the edge before
    port_bvalid = [number - 1 for number in range(run.first + 1, run.last + 1) if run.value("port_bvalid", number)]
    response = edges_of("write_response_valid")
    response += " / " + (f"from {at(port_bvalid[0])}" if port_bvalid else "never")

    def axi_write(number):
        return run.value("memory_write_enable", number) and not run.value("sweep_active", number)

    sweep = [number for number in range(run.first, run.last + 1) if run.value("sweep_active", number)]
    memory = changes(axi_write, run.first, run.last, release_edge)
    if sweep:
        memory += f", sweep {at(sweep[0])} to {at(sweep[-1] + 1)}"
    written = run.effects(key, reset_value)
    acted = [entry for entry in written if entry[2] == "write"]
    if acted:
        start = written.index(acted[0])
        number, value, _ = acted[0]
        effect = f"0x{value:0{digits}x} at {at(number)}"
        if start + 1 < len(written):
            number, value, cause = written[start + 1]
            if cause == "sweep":
                effect += f", kept until the sweep clears it at {at(number)}"
            elif cause == "reset":
                effect += f", reset to 0x{value:0{digits}x} at {at(number)}"
            else:
                effect += f", 0x{value:0{digits}x} at {at(number)}"
    else:
        effect = "no"

    # A write that axi_clk stopped with, and its commit after the release
    held = bool(run.value("write_execute", release_edge - 1))
    commit_rises = rises(run.bit("write_commit"), run.first, run.last)
    late = [number for number in commit_rises if number >= release_edge]
    pending = None
    if held and late:
        pulse = late[0]
        pending = {
            "pulse": pulse,
            "first_phase": next(number for number in range(release_edge, run.last + 1)
                                if run.value("axi_phase", number)),
            "axi_run": run.value("axi_run", pulse) & 1,
            "axi_reset": run.value("axi_reset", pulse) & 1,
            "sweep_active": run.value("sweep_active", pulse) & 1,
            "changed": [entry for entry in written if entry[0] == pulse + 1],
        }
    return {
        "phase": run.value("axi_phase", 0),
        "take": take,
        "take_edges": takes,
        "handshake": handshake,
        "write_ready": edges_of("write_ready"),
        "write_execute": edges_of("write_execute"),
        "write_commit": edges_of("write_commit"),
        "axi_write_now": edges_of("axi_write_now"),
        "memory": memory,
        "axi_run": edges_of("axi_run"),
        "axi_reset": edges_of("axi_reset"),
        "response": response,
        "commit_rises": commit_rises,
        "write_now_rises": rises(run.bit("axi_write_now"), run.first, run.last),
        "execute_falls": rises(lambda number: not run.value("write_execute", number), run.first, run.last),
        "run_rises": rises(run.bit("axi_run"), run.first, run.last),
        "reset_falls": rises(lambda number: not run.value("axi_reset", number), run.first, run.last),
        "sweep": (sweep[0], sweep[-1] + 1) if sweep else None,
        "held": held,
        "pending": pending,
        "effect": effect,
        "acted": [(number, value) for number, value, _ in acted],
        "effects": written,
        "release": run.release,
        "release_edge": release_edge,
    }


def run_design(args, kind, grade, design_path):
    title = DESIGN_TITLES[(kind, grade)]
    folder = Path(args.out) / f"{kind}_{grade}"
    folder.mkdir(parents=True, exist_ok=True)
    names = grade_probes(grade)
    probe_lines = write_probes(folder / "probes", names)
    period = write_file_list(folder, design_path, folder / "probes")
    rows = {}
    for case, (phase, _) in CASES.items():
        per_target = {}
        for target in GRADE_TARGETS[grade]:
            text, log = simulate(args, folder, f"{kind}_{grade}", case, target, period, probe_lines)
            marks, edges = parse(text, names, log)
            result = describe(Run(marks, edges, log), target)
            if result["phase"] != phase:
                raise EdgeError(f"{log}: axi_phase was {result['phase']} in the cycle before A1, "
                                f"not {phase} as case {case} needs")
            if target != "reach" and result["axi_write_now"] != "none":
                raise EdgeError(f"{log}: axi_write_now changed ({result['axi_write_now']}) in a run without a REACH write")
            per_target[target] = result
        reference = per_target["reach"]
        for target, result in per_target.items():
            differing = [column for column in COMMON if result[column] != reference[column]]
            if differing:
                raise EdgeError(f"{title} {case}: {', '.join(differing)} differ between the REACH and {target} runs")
        for target, result in per_target.items():
            ours = result["pending"] and {name: result["pending"][name] for name in PENDING_COMMON}
            theirs = reference["pending"] and {name: reference["pending"][name] for name in PENDING_COMMON}
            if result["held"] != reference["held"] or ours != theirs:
                raise EdgeError(f"{title} {case}: the write held at the release differs between the REACH and {target} runs")
        row = {column: reference[column] for column in COMMON + (
            "axi_write_now", "memory", "release", "release_edge", "take_edges", "write_ready", "commit_rises",
            "write_now_rises", "execute_falls", "run_rises", "reset_falls", "sweep", "held", "pending")}
        row["targets"] = per_target
        rows[case] = row
    print(f"{title}: {len(CASES) * len(GRADE_TARGETS[grade])} runs at {period} ns, in {folder}")
    return rows


def claims(results):
    """Statements of the text that do not hold on the runs."""
    failed = []

    def claim(holds, text):
        if not holds:
            failed.append(text)

    for grade in ("900", "800"):
        released = results[("release", grade)]
        fixed = results[("fix", grade)]
        registers = [target for target in GRADE_TARGETS[grade] if target != "reach"]
        reference = results[("release", "900")]["low_before"]
        for case in CASES:
            for rows, name in ((released, "released"), (fixed, "fix")):
                row = rows[case]
                claim(row["release_edge"] == reference["release_edge"] and row["sweep"] == reference["sweep"]
                      and row["sweep"] and row["sweep"][0] == 4 and row["sweep"][1] > row["release_edge"],
                      f"{grade} {name} {case}: the release and the sweep (A4 to its end) at the same edges")
                claim(row["run_rises"] == reference["run_rises"] == [reference["release_edge"] + 3]
                      and row["reset_falls"][-1:] == reference["reset_falls"][-1:],
                      f"{grade} {name} {case}: axi_run back at R+3 and axi_reset low at the same edge")
                if case in LATE_CASES:
                    claim(row["handshake"] == "no", f"{grade} {name} {case}: no handshake at the port")
        for case in ("high_before", "high_after"):
            row = released[case]
            claim(row["take"] == "A1" and row["handshake"] == "no", f"{grade} released {case}: taken at A1 without a handshake")
            for target in registers:
                effects = row["targets"][target]["effects"]
                claim(len(effects) >= 1 and effects[0][0] == 3 and effects[0][2] == "write",
                      f"{grade} released {case}: {target} written at A3")
                if target in ("plane_health", "parity_ignore"):
                    claim(len(effects) >= 2 and effects[1][0] == 4 and effects[1][2] == "reset",
                          f"{grade} released {case}: {target} reset at A4")
                else:
                    claim(len(effects) == 1, f"{grade} released {case}: {target} cleared once, at A3")
            reach = row["targets"]["reach"]["effects"]
            claim(len(reach) == 2 and reach[0][0] == 2 and reach[1][2] == "sweep",
                  f"{grade} released {case}: REACH written at A2 and cleared by the sweep")
        for case in ("high_a3_before", "high_a3_after"):
            for rows, name in ((released, "released"), (fixed, "fix")):
                row = rows[case]
                claim(row["take_edges"] == [3] and row["handshake"] == "no",
                      f"{grade} {name} {case}: taken at A3 only, without a handshake")
                claim(row["write_ready"].startswith("↑A1 ↓A3"), f"{grade} {name} {case}: ready raised at A1")
                claim(row["axi_reset"].startswith("↑A3 "), f"{grade} {name} {case}: axi_reset rises at A3")
                for target in GRADE_TARGETS[grade]:
                    claim(not row["targets"][target]["acted"], f"{grade} {name} {case}: {target} never written")
            claim(released[case]["axi_write_now"] == "none" and released[case]["memory"].startswith("none, "),
                  f"{grade} released {case}: no reach write, axi_reset holding it off after A3")
        for case in ("low_before", "low_after"):
            row = released[case]
            claim(row["take"] == "A2" and row["handshake"] == "no", f"{grade} released {case}: taken at A2 without a handshake")
            for target in registers:
                claim(not row["targets"][target]["acted"], f"{grade} released {case}: {target} unchanged")
            reach = row["targets"]["reach"]["effects"]
            claim(len(reach) == 2 and reach[0][0] == 3 and reach[1][2] == "sweep",
                  f"{grade} released {case}: REACH written at A3 and cleared by the sweep")
        for case in LATE_CASES:
            claim(fixed[case]["take"] == released[case]["take"], f"{grade} fix {case}: taken where release takes it")
            for target in GRADE_TARGETS[grade]:
                claim(not fixed[case]["targets"][target]["acted"], f"{grade} fix {case}: {target} unchanged")
        for case in LATE_CASES:
            for rows, name in ((released, "released"), (fixed, "fix")):
                claim(rows[case]["axi_run"].startswith("↓A2 "), f"{grade} {name} {case}: axi_run low from A2")

        # Writes that axi_clk stops with
        pulse = released["low_before"]["pending"] and released["low_before"]["pending"]["pulse"]
        for case in CASES:
            for rows, name in ((released, "released"), (fixed, "fix")):
                row = rows[case]
                claim(row["held"] == (case in HELD_CASES),
                      f"{grade} {name} {case}: write_execute {'' if case in HELD_CASES else 'not '}held at the release")
                if case not in HELD_CASES:
                    continue
                pending = row["pending"]
                claim(bool(pending), f"{grade} {name} {case}: the held write commits after the release")
                if not pending:
                    continue
                release_edge = row["release_edge"]
                claim(pending["pulse"] == pulse, f"{grade} {name} {case}: the commit pulse at the same edge in every held case")
                claim(pending["pulse"] == pending["first_phase"],
                      f"{grade} {name} {case}: write_commit in the first cycle with axi_phase high after the release")
                claim(row["commit_rises"] == [pending["pulse"]], f"{grade} {name} {case}: write_commit pulses once")
                claim(row["execute_falls"] == [pending["pulse"] + 1],
                      f"{grade} {name} {case}: write_execute high from its take until the commit edge")
                claim(pending["axi_run"] == 1 and row["run_rises"] == [release_edge + 3],
                      f"{grade} {name} {case}: axi_run high again from R+3, and so in the commit cycle")
                claim(pending["axi_reset"] == 1 and row["reset_falls"][-1:] == [release_edge + 8],
                      f"{grade} {name} {case}: axi_reset high in the commit cycle, until R+8")
                claim(pending["sweep_active"] == 1, f"{grade} {name} {case}: sweep_active high in the commit cycle")
                claim(row["response"] == "none / never", f"{grade} {name} {case}: no write response")
                for target, result in row["targets"].items():
                    claim(result["pending"] and not result["pending"]["changed"],
                          f"{grade} {name} {case}: {target} unchanged at the commit edge")
                late_now = [number for number in row["write_now_rises"] if number >= release_edge]
                claim(late_now == ([pending["pulse"]] if name == "fix" else []),
                      f"{grade} {name} {case}: axi_write_now pulses with write_commit in the fix only")

        # A written REACH word stays until the sweep after the release
        reach_clear = released["high_before"]["targets"]["reach"]["effects"][-1:]
        for rows, name in ((released, "released"), (fixed, "fix")):
            for case in CASES:
                effects = rows[case]["targets"]["reach"]["effects"]
                if not effects:
                    continue
                claim(len(effects) == 2 and effects[0][2] == "write" and effects[1:] == reach_clear
                      and effects[1][2] == "sweep" and effects[1][0] > rows[case]["release_edge"],
                      f"{grade} {name} {case}: REACH word kept until the sweep after the release")
        for case in EARLY_CASES:
            for rows, name in ((released, "released"), (fixed, "fix")):
                claim(rows[case]["handshake"] == "yes", f"{grade} {name} {case}: handshake at the port")
                claim(rows[case]["response"].endswith(" / never"), f"{grade} {name} {case}: no bvalid at the port")
                for target in GRADE_TARGETS[grade]:
                    claim(bool(rows[case]["targets"][target]["acted"]), f"{grade} {name} {case}: {target} written")
            for target in GRADE_TARGETS[grade]:
                if target != "reach":
                    claim(fixed[case]["targets"][target]["acted"][:1] == released[case]["targets"][target]["acted"][:1],
                          f"{grade} fix {case}: {target} written at the released edge")
            fixed_reach = fixed[case]["targets"]["reach"]["acted"]
            released_reach = released[case]["targets"]["reach"]["acted"]
            if not fixed_reach or not released_reach:
                continue
            landed = fixed_reach[0][0]
            claim(landed == released_reach[0][0] + 1, f"{grade} fix {case}: REACH word one edge later than released")
            claim(fixed[case]["response"].startswith(f"↑{label(landed)} "),
                  f"{grade} fix {case}: REACH word at the edge the response rises")
    return failed


def grade_difference(results):
    """Rows in which the 800 MHz RTL differs from the 900 MHz RTL, in the columns both have."""
    differing = []
    for kind in ("release", "fix"):
        for case in CASES:
            ours = results[(kind, "900")][case]
            theirs = results[(kind, "800")][case]
            columns = [column for column in COMMON + ("axi_write_now", "memory") if ours[column] != theirs[column]]
            columns += [target for target in GRADE_TARGETS["800"]
                        if ours["targets"][target]["effect"] != theirs["targets"][target]["effect"]]
            if held_cells(ours, GRADE_TARGETS["800"]) != held_cells(theirs, GRADE_TARGETS["800"]):
                columns.append("held write")
            if columns:
                differing.append((kind, case, columns))
    return differing


def list_table(title, header, rows, widths):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def case_cells(case):
    phase, assertion = CASES[case]
    return [str(phase), assertion]


def edge_rows(results, grade, cases):
    rows = []
    for case in cases:
        for kind in ("release", "fix"):
            row = results[(kind, grade)][case]
            rows.append(case_cells(case) + [DESIGN_TITLES[(kind, grade)], row["take"], row["handshake"],
                        row["write_execute"], row["write_commit"], row["axi_write_now"], row["memory"],
                        row["axi_run"], row["axi_reset"], row["response"]])
    return rows


def effect_rows(results, grade, cases):
    rows = []
    for case in cases:
        for kind in ("release", "fix"):
            row = results[(kind, grade)][case]
            rows.append(case_cells(case) + [DESIGN_TITLES[(kind, grade)], row["take"]]
                        + [row["targets"][target]["effect"] if target in row["targets"] else "n/a" for target in TARGETS])
    return rows


def held_cells(row, targets):
    """The commit after the release of a write that axi_clk stopped with."""
    pending = row["pending"]
    if not pending:
        return ["no commit after the release"] * 5
    changed = [TARGETS[target][1] for target in targets if row["targets"][target]["pending"]["changed"]]
    commit_edge = label(pending["pulse"] + 1, row["release_edge"])
    return [str(pending[name]) for name in ("axi_run", "axi_reset", "sweep_active")] + [
        commit_edge, ", ".join(changed) or "none"]


def held_rows(results, grade, cases):
    rows = []
    for case in cases:
        for kind in ("release", "fix"):
            row = results[(kind, grade)][case]
            rows.append(case_cells(case) + [DESIGN_TITLES[(kind, grade)], row["take"], row["write_execute"],
                        row["write_commit"], row["axi_write_now"]] + held_cells(row, GRADE_TARGETS[grade]))
    return rows


def write_rst(path, results, target_name):
    released = results[("release", "900")]
    release_edge = released["high_before"]["release_edge"]
    pulse = released["low_before"]["pending"]["pulse"]
    reach_clear = released["high_before"]["targets"]["reach"]["effects"][1][0]
    run_back = released["low_before"]["run_rises"][0]
    reset_end = released["low_before"]["reset_falls"][-1]
    sweep_end = released["low_before"]["sweep"][1]
    differing = grade_difference(results)

    def at(number):
        return label(number, release_edge)

    edge_header = ["axi_phase before A1", "axi_rst_n falls", "RTL", "slave takes", "port handshake",
                   "write_execute", "write_commit", "axi_write_now", "memory write (AXI)", "axi_run", "axi_reset",
                   "write response (inside / port)"]
    edge_widths = [5, 7, 5, 5, 5, 8, 8, 8, 10, 6, 6, 9]
    effect_header = ["axi_phase before A1", "axi_rst_n falls", "RTL", "slave takes"] + [
        TARGETS[target][1] for target in TARGETS]
    effect_widths = [5, 7, 5, 5, 9, 9, 6, 6, 6, 6, 12]
    held_header = ["axi_phase before A1", "axi_rst_n falls", "RTL", "slave takes", "write_execute", "write_commit",
                   "axi_write_now", "axi_run in the commit cycle", "axi_reset in the commit cycle",
                   "sweep_active in the commit cycle", "commit edge", "targets changed there"]
    held_widths = [5, 7, 5, 5, 9, 9, 9, 5, 5, 5, 7, 7]
    all_cases = list(CASES)
    held_cases = [case for case in CASES if case in HELD_CASES]

    lines = [
        "AXI reset against a write, edge by edge",
        "=======================================",
        "",
        f"Generated by ``make {target_name}`` (``eco/reset_edges.py`` and",
        "``eco/reset_edges_tb.sv``). Do not edit by hand.",
        "",
        "We drive the top, ``voqd``, at its ports with one AXI4-Lite write and an",
        "assertion of ``axi_rst_n``, and probe the slave, the register block and the",
        "reach table inside the RTL. Edges are ``clk`` edges. A1 is the first edge",
        "after ``axi_rst_n`` falls, where the first flop of the run synchronizer",
        "(``u_axi_run_sync``) samples the assertion, since the RTL has no delays.",
        "``axi_rst_n`` falls 0.1 ns before A1 or 0.1 ns after A0, with",
        "``axi_phase`` 1 or 0 in the cycle before A1. It rises in the middle of the",
        f"cycle after A{release_edge - 1}, and R is the first edge that samples the release",
        f"(A{release_edge}). Edges from R on are also counted from R, as in",
        f"{label(release_edge + 4, release_edge)}.",
        "",
        "The master raises both valids in a cycle with ``axi_phase`` high, so the",
        "slave raises its ready at the next ``axi_clk`` edge and takes the write at",
        "the one after. The master lowers its valids just after the take edge. The",
        "write is offered so that the slave takes it at one of these ``axi_clk``",
        "edges:",
        "",
        "* the first from A1, which is A1 with ``axi_phase`` 1 and A2 with",
        "  ``axi_phase`` 0,",
        "* A3 with ``axi_phase`` 1, for valids raised in the cycle before A1, so",
        "  that the ready rises at A1,",
        "* the last edge before A1, in the last two cases of the edge and target",
        "  tables.",
        "",
        "A3 and A2 are the last ``axi_clk`` edges before the divider stops, for",
        "``axi_phase`` 1 and 0.",
        "",
        "Each target is written in a run of its own. ``PLANE_HEALTH`` is written",
        "with 0x5 and strobe 0001, its ``parity_ignore`` field with 0xa00 and strobe",
        "0010, and REACH word 40 (byte address 0x8a0) with 0x0a0b0c0d. The four",
        "write-to-clear counters are set to 7 (``CREDIT_ERROR`` to 0x04030201)",
        "before the write by a released force on the register, and are read",
        "inside the RTL, because no port shows them while the AXI logic is in",
        "reset. The released RTL is ``eco/voqd_parity.patch`` with",
        "``eco/parity_ignore.patch`` (release 1.5, the 900 MHz top) or without it",
        "(release 1.2, the 800 MHz top). The fix adds ``eco/axi_reset_write.patch``.",
        "Each design runs at its own grade's clock period.",
        "",
        "Results",
        "-------",
        "",
        "A change is written as ↑An or ↓An, the value after edge An. A strobe",
        "that is high after An acts at An+1, so ``write_commit`` ↑A2 ↓A3 writes",
        "its register at A3. The memory column shows the memory's write enable",
        "outside the sweep. The sweep holds the enable on word 0 from A4 until the",
        "release and then owns the port until it ends. The port handshake is",
        "``axi_awready`` and ``axi_wready`` at the port at the take edge. The",
        "response column gives the slave's own write response and then the port's",
        "``axi_bvalid``.",
        "",
        "A target's cell gives the value that the write left, with its edge, and",
        "the next change, or no where the write never acted. The registers take",
        "their reset values from A4, but a REACH word keeps a written value through",
        "the AXI reset until the sweep after the release clears it.",
        "",
    ]
    lines += list_table("Edges of the 900 MHz top", edge_header, edge_rows(results, "900", all_cases), edge_widths)
    lines += list_table("Targets of the 900 MHz top", effect_header, effect_rows(results, "900", all_cases),
                        effect_widths)
    lines += [
        "A write taken at A2 or A3 is still in ``write_execute`` when ``axi_clk``",
        "stops, and nothing clears it until ``axi_clk`` runs again after the",
        "release. The last table follows it to its commit cycle, the cycle in",
        "which ``write_commit`` is high, and gives the targets that change at the",
        "commit edge that ends it, over the runs of every target.",
        "",
    ]
    lines += list_table("Writes held at the release, 900 MHz top", held_header, held_rows(results, "900", held_cases),
                        held_widths)
    if differing:
        lines += ["The 800 MHz top differs from the 900 MHz top in these rows:", ""]
        for kind, case, columns in differing:
            lines.append(f"* {DESIGN_TITLES[(kind, '800')]}, case {case}: {', '.join(columns)}")
        lines.append("")
        lines += list_table("Edges of the 800 MHz top", edge_header, edge_rows(results, "800", all_cases), edge_widths)
        lines += list_table("Targets of the 800 MHz top", effect_header, effect_rows(results, "800", all_cases),
                            effect_widths)
        lines += list_table("Writes held at the release, 800 MHz top", held_header,
                            held_rows(results, "800", held_cases), held_widths)
    else:
        lines += ["The 800 MHz top of release 1.2, with and without the fix, gives the same",
                  "edges, target cells and held writes in every row. It has no",
                  "``parity_ignore`` field.", ""]

    lines += [
        "Release 1.5 and release 1.2",
        "---------------------------",
        "",
        "In every case from A1 on the slave takes the write with its own ready,",
        "while the port shows no ready, because ``axi_port_open`` falls with",
        "``axi_rst_n``. The RTL has no delays. In the gates the readies may take up",
        "to an ``axi_clk`` period to fall (A-3), so the table should be read by the",
        "slave's take edge, not by what the master saw.",
        "",
        "With ``axi_phase`` 1 before A1 the slave takes the write at A1. The",
        "register write commits at A3, the edge at which ``axi_reset`` rises, so",
        "the health bits and the ``parity_ignore`` field hold the written value for",
        "one cycle before the reset values at A4 (V-1). A counter is cleared at A3",
        "and again by the reset at A4, which no port can tell apart (A-2). The",
        "REACH word is written earlier still, at A2, from the cycle with",
        f"``axi_phase`` low, and stays until the sweep reaches it at {at(reach_clear)}",
        "(A-1). These runs drive no requests, so whether a request reads the word",
        "is left to the bench.",
        "",
        "With ``axi_phase`` 0 before A1 the slave takes the write at A2. No",
        "register changes, because no cycle has ``axi_phase`` high until the",
        "divider restarts after the release, so these cases cannot fail on the",
        "released RTL (A-2). The REACH word is still written, at A3, and stays",
        f"until the sweep at {at(reach_clear)}.",
        "",
        "With ``axi_phase`` 1 and the valids raised in the cycle before A1, the",
        "slave raises its ready at A1, where ``axi_block`` is still low, and takes",
        "the write at A3 (E-2). ``axi_reset`` rises at the same edge, so the slave",
        "still sees it low there. Nothing acts on the released RTL either, because",
        "``axi_reset`` holds off the reach table's write in the cycle after A3 and",
        "the register commit comes only after the release.",
        "",
        "A write taken at A2 or A3 keeps ``write_execute`` high while ``axi_clk`` is",
        f"stopped. ``axi_run`` is high again from {at(run_back)}, and the first cycle",
        f"with ``axi_phase`` high after the release is the one after {at(pulse)}, so",
        "``write_commit`` is high there. ``axi_reset`` stays high until",
        f"{at(reset_end)}. It has priority in every register and, on these",
        "releases, blocks the reach table's write too, so no target changes at",
        f"the commit edge {at(pulse + 1)}. The slave's own reset clears",
        "``write_execute`` at that edge.",
        "",
        "The fix",
        "-------",
        "",
        "The slave takes each write at the same edge as before, and none of them",
        f"acts. ``axi_run`` is low from A2 until {at(run_back)}. That removes the",
        "commit at A3 of a write taken at A1 and, since the reach table now writes",
        "from the same qualified commit, its REACH write at A2 as well.",
        "",
        "``axi_run`` does not stop a write taken at A2 or A3. Its held",
        "``write_execute`` meets ``axi_phase`` and ``axi_run`` high in the cycle",
        f"after {at(pulse)}, so ``write_commit`` and ``axi_write_now`` both pulse there.",
        "``axi_reset`` has priority in the registers, and ``sweep_active`` is high,",
        f"so the sweep owns the memory's write port until {at(sweep_end)}. Nothing",
        "changes at the commit edge. It is the AXI reset and the sweep, not",
        "``axi_run``, that keep such a write from acting (E-2).",
        "",
        "A write taken at the ``axi_clk`` edge before A1 acts on both designs, and",
        "its registers change at the same edge on both. The released RTL writes",
        "its REACH word one edge before the slave's write response rises, and the",
        "fix writes it at that edge, one edge later. On both, the word then stays",
        f"through the AXI reset until the sweep clears it at {at(reach_clear)}. The port",
        "shows no ``axi_bvalid`` for these writes either, because",
        "``axi_port_open`` has fallen before the response rises.",
        "",
    ]
    Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sim", required=True, help="simulation command taking key=value words")
    parser.add_argument("--design", action="append", required=True,
                        help="KIND:GRADE=FILE, KIND release or fix and GRADE 800 or 900")
    parser.add_argument("--out", required=True, help="folder of the runs")
    parser.add_argument("--rst", help="table to write")
    parser.add_argument("--target-name", default="eco4-edge-table", help="make target named in the table")
    parser.add_argument("--timeout", type=int, default=120)
    args = parser.parse_args()

    try:
        designs = {}
        for entry in args.design:
            name, equals, path = entry.partition("=")
            kind, _, grade = name.partition(":")
            if not equals or (kind, grade) not in DESIGN_TITLES:
                raise EdgeError(f"--design {entry}: expected release:900=FILE and the like")
            if not Path(path).is_file():
                raise EdgeError(f"design file {path} does not exist")
            designs[(kind, grade)] = path
        results = {key: run_design(args, *key, path) for key, path in designs.items()}
        if args.rst:
            missing = [DESIGN_TITLES[key] for key in DESIGN_TITLES if key not in results]
            if missing:
                raise EdgeError(f"the table needs every design, {', '.join(missing)} missing")
            failed = claims(results)
            for text in failed:
                print(f"statement fails: {text}", file=sys.stderr)
            if failed:
                raise EdgeError(f"{len(failed)} statements of the text do not hold, first: {failed[0]}")
            write_rst(args.rst, results, args.target_name)
            print(f"{args.rst}: {sum(len(rows) for rows in results.values())} cases on four designs")
    except EdgeError as error:
        print(f"FAIL eco4_edges: {error}", file=sys.stderr)
        return 1
    print("PASS eco4_edges: every run parsed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
