#!/usr/bin/env python3
# Power of a sign-off run by group and by module, as reStructuredText tables

import argparse
import gzip
import json
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

POWER_FIGURES = [
    "power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
    "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
    "macro_power_mw", "workload_ns",
]
TSV_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
# Sums of instances agree with the run's figures to this much
TOLERANCE_MW = 1e-6
# Pin capacitance in fF
CAPACITANCE_UNITS = {"ff": 1.0, "pf": 1e3}
# Liberty internal energy is read as pJ, as the power run reads it
ENERGY_J = 1e-12
ACTIVITY_TAIL = [
    "foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity"
    " [get_ports *] sta::set_power_input_port_activity] {",
    "foreach object $objects {",
    "set name [string map {\\\\ {} / .} [get_full_name $object]]",
    "if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }",
    "}",
    "}",
]


class Failure(Exception):
    pass


# Report

def read_report(run):
    path = run / "report.json"
    if not path.is_file():
        raise Failure(f"{path}: missing")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise Failure(f"{path}: {error}")
    figures = report.get("figures", {})
    missing = [name for name in POWER_FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise Failure(f"{path}: no figure {', '.join(missing)}")
    power = report.get("checks", {}).get("power")
    if power is None:
        raise Failure(f"{path}: no power check")
    if power.get("status") != "pass":
        raise Failure(f"{path}: the power check is {power.get('status')}, not pass")
    annotated = [item for item in power.get("items", []) if item.get("name") == "annotated"]
    if len(annotated) != 1:
        raise Failure(f"{path}: no 'annotated' item in the power check")
    match = re.fullmatch(r"([\d.]+) % \(at least ([\d.]+)\), of (\d+) pins", annotated[0].get("text", ""))
    if not match:
        raise Failure(f"{path}: unparsed annotation item '{annotated[0].get('text')}'")
    report["annotated"] = {
        "percent": float(match[1]), "minimum": float(match[2]), "pins": int(match[3]),
        "status": annotated[0].get("status"),
    }
    report["window"] = None
    report["partition_note_mw"] = None
    for note in power.get("notes", []):
        window = re.fullmatch(r"activity is counted from ([\d.]+) to ([\d.]+) ns of the run's ([\d.]+)", note)
        if window:
            report["window"] = tuple(float(value) for value in window.groups())
        counted = re.fullmatch(r"each (\S+) counts with the ([\d.]+) mW of its own run", note)
        if counted:
            report["partition_note_mw"] = (counted[1], float(counted[2]))
    report["power_notes"] = list(power.get("notes", []))
    return report


def read_instances(run):
    path = run / "power" / "instances.tsv"
    if not path.is_file():
        raise Failure(f"{path}: missing")
    rows = {}
    with path.open() as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != TSV_HEADER:
            raise Failure(f"{path}:1: header is not {' '.join(TSV_HEADER)}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise Failure(f"{path}:{number}: unparsed line '{line.rstrip()}'")
            try:
                internal, switching, leakage, total = (float(value) * 1e3 for value in fields[2:])
            except ValueError:
                raise Failure(f"{path}:{number}: unparsed line '{line.rstrip()}'")
            if abs(internal + switching + leakage - total) > 1e-5 * abs(total) + 1e-12:
                raise Failure(f"{path}:{number}: total is not the sum of its parts")
            rows[fields[0]] = (fields[1], internal, switching, leakage, total)
    if not rows:
        raise Failure(f"{path}: no instances")
    return rows


def read_activity(run):
    path = run / "activity" / "activity.tcl"
    if not path.is_file():
        raise Failure(f"{path}: missing")
    pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
    activity = {}
    with path.open() as script:
        lines = script.read().splitlines()
    # The file ends in the loop that applies the table
    tail = next((index for index, line in enumerate(lines) if line.startswith("foreach ")), len(lines))
    if tail == len(lines):
        raise Failure(f"{path}: no loop that applies the activity at its end")
    if [line.strip() for line in lines[tail:]] != ACTIVITY_TAIL:
        raise Failure(f"{path}:{tail + 1}: unparsed lines from '{lines[tail]}' on")
    for number, line in enumerate(lines[:tail], start=1):
        match = pattern.fullmatch(line)
        try:
            activity[match[1].replace("\\", "")] = (float(match[2]), float(match[3]))
        except (TypeError, ValueError):
            raise Failure(f"{path}:{number}: unparsed line '{line}'")
    return activity


def liberty_paths(run):
    path = run / "power" / "power.tcl"
    if not path.is_file():
        raise Failure(f"{path}: missing")
    match = re.search(r"set ::so::libs \[list (.*)\]", path.read_text())
    if not match:
        raise Failure(f"{path}: no Liberty list")
    paths = [Path(name) for name in re.findall(r'"([^"]+)"', match[1])]
    for lib in paths:
        if not lib.is_file():
            raise Failure(f"{lib}: missing")
    return paths


def read_config(config):
    # power.macro_mw and the macros' own reports, of a configuration and the
    # files it includes
    values = {}
    reports = {}
    seen = set()

    def load(path):
        if path in seen:
            return
        seen.add(path)
        if not path.is_file():
            raise Failure(f"{path}: missing")
        data = tomllib.loads(path.read_text())
        includes = data.get("include", [])
        for name in [includes] if isinstance(includes, str) else includes:
            load(Path(name))
        values.update(data.get("power", {}).get("macro_mw", {}))
        for macro in data.get("macro", []):
            if "report" in macro:
                reports[macro["name"]] = Path(macro["report"])

    load(Path(config))
    return values, reports


# Liberty

def liberty_cells(paths, wanted):
    # Pin directions, capacitances and clock flags of the cells in use. The
    # power run writes the Liberty of each macro to the run as macroN.lib.
    cells = {}
    for path in paths:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
        starts = [(match.start(), match[1]) for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text)]
        unit = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
        if not unit or unit[2].lower() not in CAPACITANCE_UNITS:
            raise Failure(f"{path}: no capacitive_load_unit")
        scale = float(unit[1]) * CAPACITANCE_UNITS[unit[2].lower()]
        for index, (start, name) in enumerate(starts):
            if name not in wanted or name in cells:
                continue
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            cells[name] = parse_cell(text[start:end], name, path, path.name.startswith("macro"))
            for entry in cells[name]["pins"].values():
                entry["capacitance"] *= scale
    missing = sorted(set(wanted) - set(cells))
    if missing:
        raise Failure(f"no Liberty cell for {', '.join(missing[:5])}")
    return cells


def parse_cell(text, name, path, macro):
    cell = {"pins": {}, "kind": "logic", "internal": {}}
    stack = []
    token = re.compile(r'([\w$]+)\s*\(([^)]*)\)\s*\{|\}|([\w$]+)[ \t]*:[ \t]*"?([^;"\n]*)"?[ \t]*;?|values\s*\(([^)]*)\)')
    for match in token.finditer(text):
        if match[1]:
            stack.append((match[1], match[2].strip().strip('"')))
            group = match[1]
            if group in ("ff", "latch", "ff_bank", "latch_bank"):
                cell["kind"] = "register"
            continue
        if match[0] == "}":
            if stack:
                stack.pop()
            if not stack:
                break
            continue
        pin = next((value for group, value in reversed(stack) if group in ("pin", "bus")), None)
        if match[3]:
            attribute, value = match[3], match[4].strip()
            if attribute == "clock_gating_integrated_cell":
                cell["kind"] = "clock_gate"
            if pin is None:
                continue
            entry = cell["pins"].setdefault(pin, {"direction": None, "capacitance": 0.0, "clock": False})
            if attribute == "direction" and stack[-1][0] in ("pin", "bus"):
                entry["direction"] = value
            elif attribute == "capacitance" and stack[-1][0] in ("pin", "bus"):
                entry["capacitance"] = float(value)
            elif attribute == "clock" and value == "true":
                entry["clock"] = True
        elif match[5] is not None and pin is not None:
            inside = [group for group, _ in stack]
            if "internal_power" in inside and inside[-1] in ("rise_power", "fall_power"):
                energies = [float(value) for value in re.findall(r"[-\d.eE+]+", match[5])]
                cell["internal"].setdefault(pin, {})[inside[-1]] = max(energies) if energies else 0.0
    for pin, entry in cell["pins"].items():
        if entry["direction"] not in ("input", "output", "inout", "internal"):
            raise Failure(f"{path}: cell {name} pin {pin} has no direction")
    if macro:
        cell["kind"] = "macro"
    return cell


# Netlist

VERILOG_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|\[(\d+)(?::(\d+))?\]|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|([(){},.;])|(\S)")


def verilog_tokens(path):
    text = path.read_text()
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match[0].count("\n"), text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    line = 1
    position = 0
    for match in VERILOG_TOKEN.finditer(text):
        line += text.count("\n", position, match.start())
        position = match.start()
        if match[7]:
            raise Failure(f"{path}:{line}: unparsed text '{match[7]}'")
        if match[1] is not None:
            yield line, "name", match[1]
        elif match[2]:
            yield line, "name", match[2]
        elif match[3]:
            yield line, "range", (int(match[3]), int(match[4]) if match[4] else None)
        elif match[5]:
            yield line, "constant", match[5]
        else:
            yield line, match[6], match[6]


def read_netlist(path):
    # Instances with each pin's net, and the ports with their directions
    if not path.is_file():
        raise Failure(f"{path}: missing")
    tokens = list(verilog_tokens(path))
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else (tokens[-1][0], "end", None)

    def take(kind=None):
        nonlocal index
        token = peek()
        if kind and token[1] != kind:
            raise Failure(f"{path}:{token[0]}: expected '{kind}', found '{token[2]}'")
        index += 1
        return token

    def net_bits():
        # One connection as a list of nets, most significant first
        line, kind, value = peek()
        if kind == "{":
            take("{")
            bits = []
            while True:
                bits += net_bits()
                if peek()[1] == ",":
                    take(",")
                    continue
                take("}")
                return bits
        if kind == "constant":
            take()
            return [value]
        if kind == ")":
            return []
        name = take("name")[2]
        if peek()[1] == "range":
            high, low = take()[2]
            if low is None:
                return [f"{name}[{high}]"]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        if name in buses:
            high, low = buses[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    ports = {}
    buses = {}
    instances = {}
    take("name")
    take("name")
    take("(")
    while peek()[1] != ")":
        take()
    take(")")
    take(";")
    while True:
        line, kind, value = take()
        if kind == "name" and value == "endmodule":
            break
        if kind != "name":
            raise Failure(f"{path}:{line}: unparsed text '{value}'")
        if value in ("input", "output", "inout", "wire"):
            bits = None
            if peek()[1] == "range":
                bits = take()[2]
            while True:
                name = take("name")[2]
                if bits:
                    buses[name] = bits
                    high, low = bits
                    step = -1 if high >= low else 1
                    names = [f"{name}[{bit}]" for bit in range(high, low + step, step)]
                else:
                    names = [name]
                if value != "wire":
                    for bit in names:
                        ports[bit] = value
                if peek()[1] == ",":
                    take(",")
                    continue
                take(";")
                break
            continue
        cell = value
        name = take("name")[2]
        take("(")
        pins = {}
        while peek()[1] == ".":
            take(".")
            pin = take("name")[2]
            take("(")
            bits = net_bits()
            take(")")
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for offset, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
            if peek()[1] == ",":
                take(",")
        take(")")
        take(";")
        if name in instances:
            raise Failure(f"{path}:{line}: instance {name} twice")
        instances[name] = (cell, pins)
    if index < len(tokens):
        raise Failure(f"{path}:{tokens[index][0]}: text after the first module")
    return ports, instances


# Modules

# Read clock gates of the low-power partition's register files
READ_GATE = r"u_\w+_array\.u_read_gate\..*"

# Rows of each level: the first pattern that matches an instance's name
# gives its row. The carry pipeline is the released partition's shifted
# read data and destinations, or the low-power build's read data slots,
# their indices and pass valid bits. The low-power build's ring of older
# writes stays in the enqueue window. Entry 0 of the enqueue window (entry_*
# released, the ring's word, address and valid low bits) loads the
# write-back value, so the logic in front of it counts as the merge and
# increment.
PARTITION = {
    "top": "plane_slice",
    "rows": [
        ("Enqueue window", r"u_enqueue\.u_window\..*"),
        ("Carry pipeline", r"u_enqueue\.((carry|dest|slot_word|slot_index|carried_word|pass_valid)\[|write_slot\b|carried_word\b).*"),
        ("Enqueue merge and increment", r"u_enqueue\..*"),
        ("Departure window and update", r"u_departure\..*"),
        ("Lookup path", r"u_lookup\..*"),
        ("Descriptor stage", r"u_descriptor\..*"),
        ("Edge registers and port logic",
         r"(lookup_valid_q|lookup_dest_q|assign_\w+_q|dep_\w+_q|credit_out|backlog_parity)\b.*"),
        ("Reset and sweep", r"(reset_n|u_sweep\.).*"),
        ("Clock tree", r"clkbuf_.*|clockgate\$_\d+|" + READ_GATE),
        ("Repair and port buffers", r"(input|output)\d+"),
        ("Spare cells", r"spare_.*"),
    ],
    "inputs_of": {
        r"u_enqueue\.u_window\.(entry_)?(valid\[0\]|address\[[0-6]\]|word\[([0-9]|[1-5][0-9]|6[0-3])\])\$.*":
            "Enqueue merge and increment",
    },
    "ports": "Edge registers and port logic",
    "unnamed": r"_\d+_|(rebuffer|hold|remap|max_length|load_slew|wire)\d+",
    "repair": "Repair and port buffers",
    "macro_inputs": "Register file port logic",
    "port_buffers": r"(input|output)\d+",
    "facts": ["lookup_valid", "dep_valid", "desc_valid[0]", "desc_valid[1]", "desc_active"],
    "by_hierarchy": False,
}

TOP = {
    "top": "voqd",
    "rows": [
        ("Clock tree", r"clkbuf_.*|clockgate\$_\d+"),
        ("Repair and port buffers", r"(input|output)\d+"),
        ("Spare cells", r"spare_.*"),
        ("Top-level registers", r"[^.]+", "register"),
    ],
    "inputs_of": {},
    "ports": "Port logic",
    "unnamed": r"_\d+_|(rebuffer|hold|max_length|load_slew|remap|wire)\d+",
    "repair": "Repair and port buffers",
    "macro_inputs": "Register file and partition port logic",
    "port_buffers": r"(input|output)\d+",
    "facts": [f"u_plane{plane}.{pin}" for plane in range(4) for pin in ("lookup_valid", "dep_valid", "desc_valid[0]")],
    "by_hierarchy": True,
}

SCAN_PINS = {"SI", "SE"}
FILL = "Tie, tap and fill cells"
UNASSIGNED = "Unassigned logic"


def base_pin(pin):
    return pin.split("[", 1)[0]


class Design:
    def __init__(self, profile, ports, instances, cells, partition_cells):
        self.profile = profile
        self.partition_cells = partition_cells
        self.ports = ports
        self.instances = instances
        self.cells = cells
        self.rows = [(row, re.compile(pattern), only[0] if only else None) for row, pattern, *only in profile["rows"]]
        self.inputs_of = [(re.compile(pattern), row) for pattern, row in profile["inputs_of"].items()]
        self.unnamed = re.compile(profile["unnamed"])
        self.port_buffer = re.compile(profile["port_buffers"])
        self.drivers = {}
        self.loads = defaultdict(list)
        for name, (cell, pins) in instances.items():
            for pin, net in pins.items():
                direction = self.direction(cell, pin)
                if direction == "output":
                    if net in self.drivers:
                        raise Failure(f"net {net} has two drivers")
                    self.drivers[net] = (name, pin)
                elif direction == "input":
                    self.loads[net].append((name, pin))
        self.row = {}
        self.kind = {}
        for name, (cell, pins) in instances.items():
            self.kind[name] = self.kind_of(name, cell, pins)
            self.row[name] = self.named_row(name, self.kind[name])
        self.forward_memo = {}
        self.backward_memo = {}
        self.method = {}
        for name in instances:
            if self.row[name] is None:
                self.assign(name)

    def direction(self, cell, pin):
        if cell not in self.cells:
            raise Failure(f"no Liberty cell {cell}")
        entry = self.cells[cell]["pins"].get(base_pin(pin))
        if entry is None:
            raise Failure(f"Liberty cell {cell} has no pin {pin}")
        return entry["direction"]

    def kind_of(self, name, cell, pins):
        if not pins:
            return "fill"
        kind = self.cells[cell]["kind"]
        if kind == "logic" and all(self.direction(cell, pin) == "output" for pin in pins):
            return "tie"
        return kind

    def named_row(self, name, kind):
        if kind == "macro":
            return "macro"
        for row, pattern, only in self.rows:
            if pattern.fullmatch(name) and only in (None, kind):
                return row
        if self.unnamed.fullmatch(name):
            return None
        if kind in ("fill", "tie"):
            return FILL
        if self.profile["by_hierarchy"] and "." in name:
            return name.split(".", 1)[0]
        raise Failure(f"instance {name} matches no module rule")

    def input_row(self, name, pin):
        # Row that the logic in front of this pin counts to
        kind = self.kind[name]
        if kind == "macro":
            return self.profile["macro_inputs"]
        if kind in ("register", "clock_gate") and base_pin(pin) in SCAN_PINS:
            return "scan"
        for pattern, row in self.inputs_of:
            if pattern.fullmatch(name):
                return row
        return self.row[name]

    def transparent(self, name):
        return bool(self.unnamed.fullmatch(name) or self.port_buffer.fullmatch(name)) and self.kind[name] == "logic"

    def outputs(self, name):
        cell, pins = self.instances[name]
        return [net for pin, net in pins.items() if self.direction(cell, pin) == "output"]

    def inputs(self, name):
        cell, pins = self.instances[name]
        return [net for pin, net in pins.items() if self.direction(cell, pin) == "input"]

    def forward(self, name, stack=()):
        if name in self.forward_memo:
            return self.forward_memo[name]
        reached = set()
        for net in self.outputs(name):
            if self.ports.get(net) == "output":
                reached.add(self.profile["ports"])
            for load, pin in self.loads.get(net, []):
                if self.transparent(load) and load not in stack:
                    reached |= self.forward(load, stack + (name,))
                elif not self.transparent(load):
                    reached.add(self.input_row(load, pin))
        self.forward_memo[name] = reached
        return reached

    def backward(self, name, stack=()):
        if name in self.backward_memo:
            return self.backward_memo[name]
        reached = set()
        for net in self.inputs(name):
            if self.ports.get(net) == "input":
                reached.add(self.profile["ports"])
            driver = self.drivers.get(net)
            if driver is None:
                continue
            source = driver[0]
            if self.transparent(source) and source not in stack:
                reached |= self.backward(source, stack + (name,))
            elif not self.transparent(source):
                row = self.row[source]
                reached.add(self.profile["macro_inputs"] if row == "macro" else row)
        self.backward_memo[name] = reached
        return reached

    def assign(self, name):
        # The module of the registers that the cell drives, else of those that drive it
        ahead = self.forward(name) - {"scan"}
        if len(ahead) == 1:
            self.row[name] = next(iter(ahead))
            self.method[name] = "forward"
            return
        behind = self.backward(name)
        if len(behind) == 1:
            self.row[name] = next(iter(behind))
            self.method[name] = "backward"
            return
        repair = not re.fullmatch(r"_\d+_", name)
        self.row[name] = self.profile["repair"] if repair else UNASSIGNED
        self.method[name] = "unassigned"

    def clock_sinks(self, name, memo):
        # Pin capacitance of the clock sinks below a clock cell, by row
        if name in memo:
            return memo[name]
        sinks = defaultdict(float)
        for net in self.outputs(name):
            for load, pin in self.loads.get(net, []):
                cell = self.instances[load][0]
                entry = self.cells[cell]["pins"][base_pin(pin)]
                if self.row[load] == "Clock tree" and self.kind[load] != "register":
                    for row, capacitance in self.clock_sinks(load, memo).items():
                        sinks[row] += capacitance
                elif entry["clock"]:
                    row = self.row[load]
                    if row == "macro":
                        row = "Partitions" if cell in self.partition_cells else "Register files"
                    sinks[row] += entry["capacitance"]
        memo[name] = sinks
        return sinks


# Tables

def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def mw(value):
    return f"{value:.4f}"


def share(value, total):
    return f"{100 * value / total:.1f} %"


def check_sum(what, parts, total):
    if abs(sum(parts) - total) > TOLERANCE_MW * max(1.0, abs(total)):
        raise Failure(f"{what} add up to {sum(parts):.6f} mW, not the run's {total:.6f} mW")


def merged_keys(before, after):
    # The after run's rows in order, each row of the before run alone placed
    # after the row that it follows there
    keys = [key for key, *_ in after]
    previous = None
    for key, *_ in before:
        if key not in keys:
            keys.insert(keys.index(previous) + 1 if previous is not None else 0, key)
        previous = key
    return keys


def change_table(first, unit, before, after, extras=(), places=4):
    # Rows are (key, value, extra columns); a row of one run alone counts as
    # zero in the change
    old = {key: rest for key, *rest in before}
    new = {key: rest for key, *rest in after}

    def number(value):
        return f"{value:.{places}f}"

    lines = []
    for key in merged_keys(before, after):
        first_side, second_side = old.get(key), new.get(key)
        cells = [key]
        for index in range(len(extras)):
            cells += [first_side[index + 1] if first_side else "", second_side[index + 1] if second_side else ""]
        if first_side and second_side:
            a, b = first_side[0], second_side[0]
            if a == 0:
                percent = "" if b == 0 else "from zero"
            else:
                percent = f"{100 * (b - a) / a:+.1f} %"
            cells += [number(a), number(b), f"{b - a:+.{places}f}", percent]
        elif first_side:
            cells += [number(first_side[0]), "absent", f"{-first_side[0]:+.{places}f}", "before only"]
        else:
            cells += ["absent", number(second_side[0]), f"{second_side[0]:+.{places}f}", "after only"]
        lines.append(tuple(cells))
    header = [first] + [f"{name} {side}" for name in extras for side in ("before", "after")]
    header += [f"Before {unit}", f"After {unit}", f"Change {unit}", "Change"]
    return table(tuple(header), lines)


OWN_ROW = "Partitions at their own run, left out"
OWN_TOTAL = "Total with the partitions' own runs"
CLOCK_PARTS = ["Clock buffers", "Clock gates", "Register file read gates", "Clock gate enable logic"]


class Breakdown:
    def __init__(self, run, config, netlist):
        self.run = run
        self.config = config
        self.report = read_report(run)
        self.figures = self.report["figures"]
        self.instances = read_instances(run)
        self.activity = read_activity(run)
        self.macro_mw, self.macro_reports = read_config(config)
        top = self.report.get("top")
        profiles = {profile["top"]: profile for profile in (PARTITION, TOP)}
        if top not in profiles:
            raise Failure(f"{run}/report.json: no module rules for top {top}")
        self.profile = profiles[top]
        self.cells = liberty_cells(liberty_paths(run), {cell for cell, *_ in self.instances.values()} - {
            cell for cell, *_ in self.instances.values() if re.match(r"(FILLER|TAPCELL|DECAP)", cell)})
        self.clock_density = self.fact("clk")[0]
        self.macros()
        self.design = None
        if netlist:
            ports, instances = read_netlist(Path(netlist))
            names = set(self.instances)
            if names != set(instances):
                extra = sorted(set(instances) ^ names)
                raise Failure(f"{netlist} and instances.tsv differ in {len(extra)} instances, such as {extra[0]}")
            partition_cells = {self.instances[name][0] for name in self.partitions}
            self.design = Design(self.profile, ports, instances, self.cells, partition_cells)

    def fact(self, name):
        if name not in self.activity:
            raise Failure(f"{self.run}/activity/activity.tcl: no activity of {name}")
        return self.activity[name]

    def macros(self):
        # Kit macros at their Liberty power plus power.macro_mw, hardened
        # partitions at the power of their own runs
        self.arrays = []
        self.partitions = []
        liberty = 0.0
        fixed = 0.0
        for name, (cell, internal, switching, leakage, total) in sorted(self.instances.items()):
            if self.cells.get(cell, {}).get("kind") != "macro":
                continue
            if cell not in self.macro_mw:
                self.partitions.append(name)
                if total != 0.0:
                    raise Failure(f"partition {name} has {total} mW of its own in instances.tsv")
                continue
            clock = 0.0
            for pin, energies in self.cells[cell]["internal"].items():
                if self.cells[cell]["pins"][pin]["clock"]:
                    energy = (energies.get("rise_power", 0.0) + energies.get("fall_power", 0.0)) / 2
                    clock += energy * ENERGY_J * self.fact(f"{name}.{pin}")[0] * 1e3
            if clock > internal * (1 + 1e-6):
                raise Failure(f"{name}: clock pins at {clock:.4f} mW exceed the internal power {internal:.4f} mW")
            self.arrays.append((name, cell, clock, internal - clock, switching, leakage, self.macro_mw[cell]))
            liberty += total
            fixed += self.macro_mw[cell]
        self.fixed = fixed
        self.partition_mw = 0.0
        self.own = None
        if self.partitions:
            self.partition_mw = (self.figures["macro_power_mw"] - liberty - fixed) / len(self.partitions)
            cells = {self.instances[name][0] for name in self.partitions}
            if len(cells) != 1:
                raise Failure(f"partitions of more than one cell ({', '.join(sorted(cells))})")
            cell = cells.pop()
            note = self.report["partition_note_mw"]
            if note is None:
                self.own = self.counted_at_zero(cell)
            else:
                # The note rounds to four digits
                if note[0] != cell or abs(self.partition_mw - note[1]) > 5e-4 * note[1]:
                    raise Failure(f"partitions ({cell}) count {self.partition_mw:.4f} mW each, "
                                  f"the power check's note says each {note[0]} counts {note[1]} mW")
                if cell in self.macro_reports:
                    own = read_report(self.macro_reports[cell].parent)["figures"]["power_mw"]
                    if float(f"{own:.4g}") != note[1]:
                        raise Failure(f"the power check counts each {cell} at {note[1]} mW, and "
                                      f"{self.macro_reports[cell]} has {own:.4f} mW, so {self.run} counted "
                                      f"another run of {cell}")
        check_sum("macros", [liberty, fixed, self.partition_mw * len(self.partitions)], self.figures["macro_power_mw"])

    def counted_at_zero(self, cell):
        # A partition's run that the top cannot take as its own leaves each
        # partition at its Liberty power, which is none. The power check then
        # lists the partition among the estimated macros, and the partitions'
        # own figure comes from the report that the configuration names.
        estimated = None
        for note in self.report["power_notes"]:
            match = re.fullmatch(r"the power of (.+) is only what Liberty and power\.macro_mw state, if anything, "
                                 r"so power and IR drop are estimates", note)
            if match and re.search(rf"(?<![\w$]){re.escape(cell)}(?![\w$])", match[1]):
                estimated = note
        if estimated is None or abs(self.partition_mw) > TOLERANCE_MW:
            raise Failure(f"{self.run}/report.json: no note of the partitions' counted power")
        path = self.macro_reports.get(cell)
        if path is None:
            raise Failure(f"{self.run} counts each {cell} at zero, and {self.config} names no report of its own run")
        report = read_report(path.parent)
        if report.get("top") != cell:
            raise Failure(f"{path}: a run of {report.get('top')}, not of {cell}")
        if report["window"] != self.report["window"]:
            raise Failure(f"{path}: its activity window is not that of {self.run}")
        return {"name": report.get("name"), "path": path, "mw": report["figures"]["power_mw"], "note": estimated}

    def own_rows(self, total, always=False):
        # (row, figure, mW) below the total
        if self.own:
            count = len(self.partitions)
            return [(OWN_ROW, f"power_mw of {self.own['name']}, {count} x", count * self.own["mw"]),
                    (OWN_TOTAL, "", total + count * self.own["mw"])]
        if always and self.partitions:
            return [(OWN_TOTAL, "power_mw", total)]
        return []

    def own_text(self):
        if not self.own:
            return ""
        cell = self.instances[self.partitions[0]][0]
        return (f"Run {self.report.get('name')} counts each {cell} at zero, so its power_mw leaves the "
                f"{len(self.partitions)} partitions out (its power check's note: '{self.own['note']}'). The rows "
                f"below the total add each at {self.own['mw']:.4f} mW, the power_mw of {self.own['name']} "
                f"({self.own['path']}).")

    def partition_row(self, name):
        return f"{name}, counted at zero" if self.own else f"{name}, its own run"

    def window(self):
        window = self.report["window"]
        if window:
            return f"activity from {window[0]:g} to {window[1]:g} ns of the run's {window[2]:g} ns"
        return f"activity of the whole run of {self.figures['workload_ns']:g} ns"

    def header(self):
        annotated = self.report["annotated"]
        lines = [
            f"* Run {self.report.get('name')} ({self.run}), top {self.report.get('top')}, "
            f"verdict {self.report.get('verdict')}: {self.figures['power_mw']:.4f} mW, {self.window()}.",
            f"* Annotated: {annotated['percent']:g} % of {annotated['pins']} pins (at least {annotated['minimum']:g}).",
        ]
        if "bench_cells_per_kcycle" in self.figures:
            lines.append(f"* Bench: {self.figures['bench_cells_per_kcycle']:g} cells per kcycle.")
        lines += [f"* Note: {note}." for note in self.report["power_notes"]]
        return "\n".join(lines)

    # Groups

    def group_rows(self):
        figures = self.figures
        rows = [
            ("Clock network", "clock_power_mw", figures["clock_power_mw"]),
            ("Registers", "sequential_power_mw", figures["sequential_power_mw"]),
            ("Combinational logic", "combinational_power_mw", figures["combinational_power_mw"]),
        ]
        if self.partitions:
            arrays = figures["macro_power_mw"] - self.partition_mw * len(self.partitions)
            rows.append(("Register files", "macro_power_mw, less the partitions", arrays))
            rows += [(self.partition_row(name), "macro_power_mw, part", self.partition_mw) for name in self.partitions]
        else:
            rows.append(("Register files", "macro_power_mw", figures["macro_power_mw"]))
        if figures.get("pad_power_mw"):
            rows.append(("Pads", "pad_power_mw", figures["pad_power_mw"]))
        check_sum("groups", [row[2] for row in rows], figures["power_mw"])
        return rows + [("Total", "power_mw", figures["power_mw"])]

    def kind_rows(self):
        figures = self.figures
        rows = [
            ("Internal", "internal_power_mw", figures["internal_power_mw"]),
            ("Switching", "switching_power_mw", figures["switching_power_mw"]),
            ("Leakage", "leakage_power_mw", figures["leakage_power_mw"]),
            ("Register files, power.macro_mw", "", self.fixed),
        ]
        if self.partitions:
            label = "Partitions, counted at zero" if self.own else "Partitions, their own runs"
            rows.append((label, "", self.partition_mw * len(self.partitions)))
        check_sum("internal, switching, leakage and fixed power", [row[2] for row in rows], figures["power_mw"])
        return rows + [("Total", "power_mw", figures["power_mw"])]

    def macro_text(self):
        per_array = sorted({(cell, self.macro_mw[cell]) for _, cell, *_ in self.arrays})
        if self.own:
            partitions = f", and {len(self.partitions)} partitions counted at zero."
        elif self.partitions:
            partitions = (f", and {len(self.partitions)} partitions at {self.partition_mw:.4f} mW each, "
                          "the power of their own run.")
        else:
            partitions = "."
        return ("Macro power is the register files at their Liberty power plus power.macro_mw for each instance ("
                + ", ".join(f"{value:g} mW for {cell}" for cell, value in per_array)
                + f", {self.fixed:g} mW in all)" + partitions)

    def groups(self):
        total = self.figures["power_mw"]

        def lines(rows):
            body = [(row, figure, mw(value), share(value, total)) for row, figure, value in rows[:-1]]
            body.append(("Total", "power_mw", mw(total), "100.0 %"))
            return body + [(row, figure, mw(value), "") for row, figure, value in self.own_rows(total)]

        text = [table(("Group", "Figure", "mW", "Share"), lines(self.group_rows())), "", self.macro_text()]
        if self.own:
            text += ["", self.own_text()]
        text += ["", table(("Kind", "Figure", "mW", "Share"), lines(self.kind_rows()))]
        return "\n".join(text)

    # Modules

    def module_rows(self):
        # (row, cells, registers, internal, switching, leakage, mW), None where
        # a column does not apply, the total last
        design = self.design
        total = self.figures["power_mw"]
        sums = defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0, 0.0])
        for name, (cell, internal, switching, leakage, power) in self.instances.items():
            row = design.row[name]
            if row == "macro":
                continue
            entry = sums[row]
            entry[0] += 1
            entry[1] += design.kind[name] == "register"
            entry[2] += internal
            entry[3] += switching
            entry[4] += leakage
            entry[5] += power
        order = [row for row, *_ in self.profile["rows"] if row in sums]
        order += sorted(row for row in sums if row not in order and row not in (
            self.profile["macro_inputs"], UNASSIGNED, FILL))
        order += [row for row in (self.profile["macro_inputs"], UNASSIGNED, FILL) if row in sums]
        rows = [(row, *sums[row]) for row in order]
        for name, cell, clock, other, switching, leakage, _ in self.arrays:
            rows.append((f"{name}, clock pins", 1, None, clock, 0.0, 0.0, clock))
            rows.append((f"{name}, other pins and leakage", None, None, other, switching, leakage,
                         other + switching + leakage))
        rows.append(("Register files, power.macro_mw", None, None, None, None, None, self.fixed))
        for name in self.partitions:
            rows.append((self.partition_row(name), 1, None, None, None, None, self.partition_mw))
        check_sum("modules", [row[6] for row in rows], total)
        registers = sum(entry[1] for entry in sums.values())
        return rows + [("Total", len(self.instances), registers, None, None, None, total)]

    def modules(self):
        total = self.figures["power_mw"]
        lines = []
        for row, cells, registers, internal, switching, leakage, power in self.module_rows():
            counts = ["" if value is None else value for value in (cells, registers)]
            parts = ["" if value is None else mw(value) for value in (internal, switching, leakage)]
            lines.append((row, *counts, *parts, mw(power), "100.0 %" if row == "Total" else share(power, total)))
        lines += [(row, "", "", "", "", "", mw(value), "") for row, _, value in self.own_rows(total)]
        text = table(("Module", "Cells", "Registers", "Internal", "Switching", "Leakage", "mW", "Share"), lines)
        return text + "\n\n" + self.module_text()

    def read_gates(self):
        return [name for name in self.instances if re.fullmatch(READ_GATE, name)]

    def module_text(self):
        text = "The clock tree row holds the clock buffers and every clock gate with its enable logic."
        if self.read_gates():
            text += (" It also holds the register files' read clock gates (u_*_array.u_read_gate.u_cell), which "
                     "the clocking table counts under the register files.")
        if self.own:
            text += " " + self.own_text()
        return text

    # Unnamed cells

    def assignment_rows(self):
        methods = defaultdict(lambda: [0, 0.0])
        for name, method in self.design.method.items():
            methods[method][0] += 1
            methods[method][1] += self.instances[name][4]
        labels = {
            "forward": "Module of the registers that the cell drives",
            "backward": "Module of the registers that drive the cell",
            "unassigned": "Unassigned (either way more than one module)",
        }
        return [(labels[method], *methods[method]) for method in ("forward", "backward", "unassigned")]

    def assignment(self):
        total = self.figures["power_mw"]
        rows = self.assignment_rows()
        unnamed = sum(power for _, _, power in rows)
        lines = [(label, cells, mw(power), share(power, unnamed) if unnamed else "0.0 %") for label, cells, power in rows]
        left = rows[-1][2]
        text = table(("Rule for unnamed cells", "Cells", "mW", "Share of unnamed"), lines)
        return (text + "\n\n" + f"Unassigned cells draw {left:.4f} mW, {100 * left / total:.2f} % of the run's "
                f"{total:.4f} mW.")

    # Clocking

    def clock_rate(self, name):
        # Toggle rate of a register's clock pin
        cell, pins = self.design.instances[name]
        pin = next(pin for pin in pins if self.cells[cell]["pins"][base_pin(pin)]["clock"])
        return self.fact(f"{name}.{pin}")[0]

    def clocking_data(self):
        # Registers' clock pins and the clock tree's share, by module of the
        # sinks, and the clock tree row by kind of cell
        design = self.design
        registers = [name for name in self.instances if design.kind[name] == "register"]
        energy = {}
        for name in registers:
            cell, internal = self.instances[name][:2]
            rate = self.clock_rate(name)
            if rate > 0:
                energy[cell] = min(energy.get(cell, float("inf")), internal / rate)
        modules = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
        for name in registers:
            cell, power = self.instances[name][0], self.instances[name][4]
            rate = self.clock_rate(name)
            entry = modules[design.row[name]]
            entry[0] += 1
            entry[1] += power
            entry[2] += energy.get(cell, 0.0) * rate
            entry[3] += rate / self.clock_density

        tree = defaultdict(float)
        parts = dict.fromkeys(CLOCK_PARTS, 0.0)
        memo = {}
        for name in design.instances:
            if design.row[name] != "Clock tree":
                continue
            power = self.instances[name][4]
            if design.kind[name] == "logic" and not name.startswith("clkbuf_"):
                parts["Clock gate enable logic"] += power
                continue
            if name.startswith("clkbuf_"):
                parts["Clock buffers"] += power
            elif re.fullmatch(READ_GATE, name):
                parts["Register file read gates"] += power
            else:
                parts["Clock gates"] += power
            sinks = design.clock_sinks(name, memo)
            capacitance = sum(sinks.values())
            if capacitance == 0:
                raise Failure(f"clock cell {name} drives no clock pin")
            for row, value in sinks.items():
                tree[row] += power * value / capacitance
        clock_row = sum(self.instances[name][4] for name in design.instances if design.row[name] == "Clock tree")
        check_sum("clock tree cells", list(parts.values()), clock_row)
        order = sorted(set(modules) | set(tree), key=lambda row: -tree.get(row, 0.0) - modules[row][1])
        rows = []
        for row in order:
            count, power, clock, rate = modules[row] if row in modules else (0, 0.0, 0.0, 0.0)
            rows.append((row, count, power, clock, rate / count if count else None, tree.get(row, 0.0)))
        return rows, parts, clock_row

    def clocking(self):
        rows, parts, clock_row = self.clocking_data()
        lines = [(row, count, mw(power), mw(clock), "" if rate is None else f"{rate:.3f}", mw(tree))
                 for row, count, power, clock, rate, tree in rows]
        text = table(("Module", "Registers", "Register mW", "Clock pins mW", "Clocked cycles",
                      "Clock tree mW"), lines)
        tree = sum(row[5] for row in rows)
        read_gates = ", so a register file's read clock gate counts under the register files" if self.read_gates() else ""
        text += ("\n\n" + "A register's clock pins draw what the least active register of its cell draws "
                 "for each clock edge. Each clock buffer and clock gate is split over the modules of the clock "
                 f"pins below it by their pin capacitance, {tree:.4f} mW in all{read_gates}. The clock gates' "
                 f"enable logic draws {parts['Clock gate enable logic']:.4f} mW more.")
        lines = [(part, mw(value), share(value, clock_row) if clock_row else "0.0 %") for part, value in parts.items()]
        lines.append(("Clock tree row", mw(clock_row), "100.0 %"))
        return text + "\n\n" + table(("Clock tree cells", "mW", "Share"), lines)

    # Activity

    def fact_rows(self):
        period = 2 / self.clock_density
        rows = []
        pins = list(self.profile["facts"])
        for name, cell, *_ in self.arrays:
            pins += [f"{name}.{pin}" for pin in ("rclk", "wclk", "ren_in", "wen_in")]
        for pin in pins:
            density, duty = self.fact(pin)
            rows.append((pin, density * period, duty))
        return rows

    def facts(self):
        return table(("Pin", "Toggles a cycle", "Duty"),
                     [(pin, f"{toggles:.4f}", f"{duty:.4f}") for pin, toggles, duty in self.fact_rows()])


def section(title, body, mark):
    return f"{title}\n{mark * len(title)}\n\n{body}\n"


def single(breakdown, title, mark):
    below = {"=": "-", "-": "~", "~": "^"}.get(mark, "^")
    parts = [f"{title}\n{mark * len(title)}\n", breakdown.header() + "\n",
             section("By group", breakdown.groups(), below)]
    if breakdown.design:
        parts += [section("By module", breakdown.modules(), below),
                  section("Unnamed cells", breakdown.assignment(), below),
                  section("Clocking", breakdown.clocking(), below)]
    if breakdown.profile["facts"] or breakdown.arrays:
        parts.append(section("Activity", breakdown.facts(), below))
    return "\n".join(parts)


def compare(before, after, title, mark):
    # Each table of two runs side by side, rows matched by name
    if before.profile is not after.profile:
        raise Failure(f"{before.run} is a run of {before.report.get('top')}, {after.run} of {after.report.get('top')}")
    if (before.report["window"] is None) != (after.report["window"] is None):
        raise Failure(f"one of {before.run} and {after.run} counts the steady window, the other the whole run")
    if (before.design is None) != (after.design is None):
        raise Failure("give both runs' netlists or neither")
    below = {"=": "-", "-": "~", "~": "^"}.get(mark, "^")
    runs = (before, after)
    always = any(run.own for run in runs)

    def rows(run, method):
        total = run.figures["power_mw"]
        return [(row, value) for row, _, value in method(run)] + [
            (row, value) for row, _, value in run.own_rows(total, always)]

    change = after.figures["power_mw"] - before.figures["power_mw"]
    header = [f"Before, {before.report.get('name')}:", "", before.header(), "",
              f"After, {after.report.get('name')}:", "", after.header(), "",
              f"power_mw changes by {change:+.4f} mW ({100 * change / before.figures['power_mw']:+.1f} %)."]
    if always:
        own = [rows(run, Breakdown.group_rows)[-1][1] for run in runs]
        header[-1] += (f" With each partition at its own run, the total changes by {own[1] - own[0]:+.4f} mW "
                       f"({100 * (own[1] - own[0]) / own[0]:+.1f} %).")
    if before.report["window"] != after.report["window"]:
        header[-1] += " The two runs count activity over different windows, as given above."
    notes = [run.own_text() for run in runs if run.own]

    text = [change_table("Group", "mW", rows(before, Breakdown.group_rows), rows(after, Breakdown.group_rows)), ""]
    text += [f"{side}: {run.macro_text()}" for side, run in zip(("Before", "After"), runs)]
    text += [" ".join(notes)] if notes else []
    text += ["", change_table("Kind", "mW", rows(before, Breakdown.kind_rows), rows(after, Breakdown.kind_rows))]
    parts = [f"{title}\n{mark * len(title)}\n", "\n".join(header) + "\n",
             section("By group", "\n".join(text), below)]

    if before.design:
        def module_rows(run):
            total = run.figures["power_mw"]
            return [(row, power, "" if registers is None else registers)
                    for row, _, registers, _, _, _, power in run.module_rows()] + [
                (row, value, "") for row, _, value in run.own_rows(total, always)]

        text = [change_table("Module", "mW", module_rows(before), module_rows(after), extras=("Registers",)), "",
                "In both runs the clock tree row holds the clock buffers and every clock gate with its enable logic."]
        for run in runs:
            if run.read_gates():
                text[-1] += (f" In {run.report.get('name')} it also holds the register files' read clock gates "
                             "(u_*_array.u_read_gate.u_cell), which the clocking tables count under the register "
                             "files.")
        text += ["", " ".join(notes)] if notes else []
        parts.append(section("By module", "\n".join(text), below))

        text = change_table("Rule for unnamed cells", "mW", [(label, power) for label, _, power in before.assignment_rows()],
                            [(label, power) for label, _, power in after.assignment_rows()])
        parts.append(section("Unnamed cells", text, below))

        clocking = [run.clocking_data() for run in runs]
        cells = [list(parts_mw.items()) + [("Clock tree row", clock_row)] for _, parts_mw, clock_row in clocking]
        tree = [[(row, value) for row, *_, value in rows_mw] for rows_mw, _, _ in clocking]
        pins = [[(row, clock, count) for row, count, _, clock, _, _ in rows_mw if count] for rows_mw, _, _ in clocking]
        text = "\n\n".join([
            change_table("Clock tree cells", "mW", *cells),
            change_table("Clock tree by sink module", "mW", *tree),
            change_table("Register clock pins by module", "mW", *pins, extras=("Registers",)),
            "Each clock buffer and clock gate is split over the modules of the clock pins below it by their pin "
            "capacitance, so a register file's read clock gate counts under the register files. A register's "
            "clock pins draw what the least active register of its cell draws for each clock edge."])
        parts.append(section("Clocking", text, below))

    if before.profile["facts"] or before.arrays or after.arrays:
        text = change_table("Pin", "toggles a cycle", [(pin, toggles) for pin, toggles, _ in before.fact_rows()],
                            [(pin, toggles) for pin, toggles, _ in after.fact_rows()])
        parts.append(section("Activity", text, below))
    return "\n".join(parts)


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off run by group and by module")
    parser.add_argument("run", help="sign-off output folder")
    parser.add_argument("--config", required=True, help="the run's sign-off configuration, for power.macro_mw and the partitions' own runs")
    parser.add_argument("--netlist", help="the run's final netlist, for the tables by module")
    parser.add_argument("--before", metavar="RUN", help="a run to compare with, in the tables' before columns")
    parser.add_argument("--before-config", metavar="CONFIG", help="that run's sign-off configuration")
    parser.add_argument("--before-netlist", metavar="NETLIST", help="that run's final netlist")
    parser.add_argument("--title", help="title of the tables")
    parser.add_argument("--mark", default="-", help="underline of the title, one character")
    parser.add_argument("--out", help="file to write, else standard output")
    args = parser.parse_args()
    if (args.before_config or args.before_netlist) and not args.before:
        parser.error("--before-config and --before-netlist need --before")
    if args.before and not args.before_config:
        parser.error("--before needs --before-config")
    try:
        before = Breakdown(Path(args.before), args.before_config, args.before_netlist) if args.before else None
        breakdown = Breakdown(Path(args.run), args.config, args.netlist)
        if before:
            title = args.title or f"Power of {before.report.get('name')} and {breakdown.report.get('name')}"
            text = compare(before, breakdown, title, args.mark)
        else:
            text = single(breakdown, args.title or f"Power of {breakdown.report.get('name')}", args.mark)
    except Failure as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        return 1
    if args.out:
        Path(args.out).write_text(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
