#!/usr/bin/env python3
"""Budget model of a hardened partition from its real timing view and port budgets."""

import argparse
import fnmatch
import sys
import tomllib
from pathlib import Path


class BudgetError(Exception):
    pass


class Node:
    def __init__(self, kind, name, args, start, end, children=None, value=""):
        self.kind = kind
        self.name = name
        self.args = args
        self.start = start
        self.end = end
        self.children = children or []
        self.value = value

    def groups(self, name):
        return [child for child in self.children if child.kind == "group" and child.name == name]

    def attribute(self, name):
        for child in self.children:
            if child.kind == "attr" and child.name == name:
                return child.value.strip().strip('"')
        return None


# Liberty reader
# Nodes keep their offsets in the text, so the writer can splice new timing
# groups into the real view and leave every other byte as it was.
class LibertyReader:
    def __init__(self, text, path):
        self.text = text
        self.path = path
        self.at = 0

    def fail(self, message):
        line = self.text.count("\n", 0, self.at) + 1
        raise BudgetError(f"{self.path}:{line}: {message}")

    def skip_blank(self):
        text = self.text
        while self.at < len(text):
            if text.startswith("/*", self.at):
                close = text.find("*/", self.at + 2)
                if close < 0:
                    self.fail("unclosed comment")
                self.at = close + 2
            elif text[self.at] == "\\" and text[self.at + 1:self.at + 2] in ("\n", "\r"):
                self.at += 1
            elif text[self.at].isspace():
                self.at += 1
            else:
                return

    def read_until(self, stops):
        text = self.text
        start = self.at
        depth = 0
        while self.at < len(text):
            char = text[self.at]
            if char == '"':
                close = text.find('"', self.at + 1)
                if close < 0:
                    self.fail("unclosed string")
                self.at = close + 1
                continue
            if text.startswith("/*", self.at):
                self.skip_blank()
                continue
            if depth == 0 and char in stops:
                return text[start:self.at]
            if char == "(":
                depth += 1
            elif char == ")":
                depth -= 1
            self.at += 1
        self.fail(f"statement runs to the end of the file, looking for {stops!r}")

    def read_items(self, closing):
        items = []
        while True:
            self.skip_blank()
            if self.at >= len(self.text):
                if closing:
                    self.fail("group is not closed")
                return items
            if self.text[self.at] == "}":
                if not closing:
                    self.fail("unmatched '}'")
                return items
            items.append(self.read_statement())

    def read_statement(self):
        start = self.at
        name = self.read_until(":({;}").strip()
        if not name:
            self.fail("statement without a name")
        char = self.text[self.at]
        if char == ":":
            self.at += 1
            value = self.read_until(";\n}")
            if self.text[self.at] == ";":
                self.at += 1
            return Node("attr", name, "", start, self.at, value=value)
        if char != "(":
            self.fail(f"cannot read statement '{name}'")
        self.at += 1
        args = self.read_until(")")
        self.at += 1
        self.skip_blank()
        if self.at < len(self.text) and self.text[self.at] == "{":
            self.at += 1
            children = self.read_items(closing=True)
            self.at += 1
            return Node("group", name, args.strip().strip('"'), start, self.at, children)
        if self.at < len(self.text) and self.text[self.at] == ";":
            self.at += 1
        return Node("attr", name, "", start, self.at, value=args)


def read_liberty(path):
    if not path.is_file():
        raise BudgetError(f"timing view {path} does not exist")
    text = path.read_text()
    items = LibertyReader(text, path).read_items(closing=False)
    libraries = [item for item in items if item.kind == "group" and item.name == "library"]
    if len(libraries) != 1:
        raise BudgetError(f"{path}: expected one library group, found {len(libraries)}")
    return text, libraries[0]


def time_scale(library, path):
    unit = library.attribute("time_unit")
    scales = {"1ps": 1.0, "1ns": 1000.0}
    if unit not in scales:
        raise BudgetError(f"{path}: time unit {unit!r} is neither 1ps nor 1ns")
    return scales[unit]


# Pins of the cell, with their bus if they stand in one
def cell_pins(cell):
    pins = []
    for child in cell.children:
        if child.kind != "group":
            continue
        if child.name == "pin":
            pins.append((child, None))
        elif child.name == "bus":
            for member in child.groups("pin"):
                pins.append((member, child.args))
    return pins


def table_values(group):
    for child in group.children:
        if child.kind == "attr" and child.name == "values":
            rows = child.value.replace("\\", " ").split('"')[1::2]
            return [float(word) for row in rows for word in row.split(",") if word.strip()]
    return []


def interpolate(points, values, x):
    if len(points) == 1:
        return values[0]
    for index in range(len(points) - 1):
        if x <= points[index + 1] or index == len(points) - 2:
            low, high = points[index], points[index + 1]
            share = (x - low) / (high - low)
            return values[index] + share * (values[index + 1] - values[index])
    return values[-1]


def template_index(library, name):
    for template in library.groups("lu_table_template"):
        if template.args == name:
            index = template.attribute("index_1")
            return [float(word) for word in index.strip('"').split(",")]
    return None


# Output transition of each pin at a load, the slowest over its arcs, or
# the fastest at the lightest load of its tables
def pin_transitions(library, cell, loads, load, path, fastest=False):
    found = {}
    for pin, bus in cell_pins(cell):
        if pin.attribute("direction") != "output":
            continue
        pin_load = load if load is not None else port_figure(loads, pin.args, bus)
        if pin_load is None and not fastest:
            raise BudgetError(f"no sign-off load for output {pin.args}, and no --transition-load")
        for timing in pin.groups("timing"):
            for kind in ("rise_transition", "fall_transition"):
                for table in timing.groups(kind):
                    values = table_values(table)
                    if table.args == "scalar":
                        figure = values[0]
                    else:
                        points = template_index(library, table.args)
                        if points is None or len(points) != len(values):
                            raise BudgetError(f"{path}: {kind} of {pin.args} is not a table of load")
                        figure = min(values) if fastest else interpolate(points, values, pin_load)
                    pick = min if fastest else max
                    found[pin.args] = pick(found.get(pin.args, figure), figure)
    return found


# Budgets of one mode from the sign-off configuration, in ps
def read_budgets(path, mode):
    if not path.is_file():
        raise BudgetError(f"sign-off configuration {path} does not exist")
    with path.open("rb") as source:
        config = tomllib.load(source)
    entries = config.get("timing", {}).get("port", [])
    budgets = []
    loads = []
    for entry in entries:
        name = entry.get("name")
        if name is None:
            raise BudgetError(f"{path}: a [[timing.port]] entry has no name")
        if "load_ff" in entry:
            loads.append((name, float(entry["load_ff"])))
        if mode not in entry.get("modes", []):
            continue
        for key, direction in (("input_ns", "input"), ("output_ns", "output")):
            if key not in entry:
                continue
            pair = entry[key]
            if len(pair) != 2:
                raise BudgetError(f"{path}: {key} of '{name}' is not [min, max]")
            budgets.append({"pattern": name, "direction": direction,
                            "min": pair[0] * 1000.0, "max": pair[1] * 1000.0, "used": False})
    if not budgets:
        raise BudgetError(f"{path}: no port budget in mode {mode}")
    return budgets, loads


def matches(pattern, pin_name, bus):
    if fnmatch.fnmatchcase(pin_name, pattern):
        return True
    return bus is not None and fnmatch.fnmatchcase(bus, pattern)


def port_figure(loads, pin_name, bus):
    found = None
    for pattern, value in loads:
        if matches(pattern, pin_name, bus):
            found = value
    return found


def pin_budget(budgets, pin_name, bus, direction):
    found = [budget for budget in budgets
             if budget["direction"] == direction and matches(budget["pattern"], pin_name, bus)]
    if not found:
        return None
    figures = {(budget["min"], budget["max"]) for budget in found}
    if len(figures) > 1:
        names = ", ".join(budget["pattern"] for budget in found)
        raise BudgetError(f"{direction} {pin_name} has differing budgets from {names}")
    for budget in found:
        budget["used"] = True
    return found[0]


def read_arrival(path, clock, corner):
    if not path.is_file():
        raise BudgetError(f"clock arrival file {path} does not exist")
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == clock and words[1] == corner:
            return float(words[2])
    raise BudgetError(f"{path} has no mean register arrival of {clock} at {corner}")


def scalar_group(name, value):
    return f'{name}(scalar) {{\n          values("{value:.3f}");\n        }}'


def arc(lines, indent="      "):
    return "\n".join(indent + line if line else line for line in lines)


def output_arcs(clock, early, late, fast, slow, derate_early, derate_late):
    # The top's constraints derate every cell, the models too, so each arc is
    # divided by its derate to land on the budget once derated
    groups = []
    for value, transition, condition in ((early / derate_early, fast, True), (late / derate_late, slow, False)):
        lines = ["timing() {", f'  related_pin : "{clock}";', "  timing_type : rising_edge;"]
        if condition:
            lines.append("  sdf_cond : \"1'b1\";")
        for name, figure in (("cell_rise", value), ("rise_transition", transition),
                             ("cell_fall", value), ("fall_transition", transition)):
            lines.append("  " + scalar_group(name, figure))
        lines.append("}")
        groups.append(arc(lines))
    return "\n".join(groups)


def input_arcs(clock, setup, hold):
    groups = []
    for kind, value in (("hold_rising", hold), ("setup_rising", setup)):
        lines = ["timing() {", f'  related_pin : "{clock}";', f"  timing_type : {kind};"]
        for name in ("rise_constraint", "fall_constraint"):
            lines.append("  " + scalar_group(name, value))
        lines.append("}")
        groups.append(arc(lines))
    return "\n".join(groups)


def build_model(args):
    text, library = read_liberty(args.view)
    scale = time_scale(library, args.view)
    cells = library.groups("cell")
    if len(cells) != 1:
        raise BudgetError(f"{args.view}: expected one cell, found {len(cells)}")
    cell = cells[0]

    budgets, loads = read_budgets(args.budgets, args.mode)
    arrival = read_arrival(args.arrival, args.clock, args.corner)

    # Late arcs take the slow corner's slowest transition at the given load,
    # early arcs this corner's fastest, so that neither setup nor hold at
    # the top gains from the slew at the pin
    slew_path = args.transition_view or args.view
    if slew_path == args.view:
        slew_library, slew_cell = library, cell
    else:
        slew_library = read_liberty(slew_path)[1]
        slew_cell = slew_library.groups("cell")[0]
        if time_scale(slew_library, slew_path) != scale:
            raise BudgetError(f"{slew_path} and {args.view} differ in time unit")
    slowest = pin_transitions(slew_library, slew_cell, loads, args.transition_load, slew_path)
    fastest = pin_transitions(library, cell, loads, None, args.view, fastest=True)

    period = args.period
    setup_uncertainty = args.setup_uncertainty
    hold_uncertainty = args.hold_uncertainty
    setup_margin = args.setup_margin
    hold_margin = args.hold_margin

    edits = []
    missing = []
    summary = {}
    for pin, bus in cell_pins(cell):
        name = pin.args
        direction = pin.attribute("direction")
        timings = pin.groups("timing")
        if pin.attribute("clock") == "true":
            continue
        if direction not in ("input", "output"):
            raise BudgetError(f"{args.view}: pin {name} is {direction}, which a budget model can't carry")
        budget = pin_budget(budgets, name, bus, direction)
        if budget is None:
            missing.append(f"{direction} {name}")
            continue
        if not timings:
            summary[bus or name] = "no arc in the real view, none written"
            continue
        for timing in timings:
            related = timing.attribute("related_pin")
            kind = timing.attribute("timing_type")
            if related != args.clock or kind not in ("rising_edge", "setup_rising", "hold_rising"):
                raise BudgetError(f"{args.view}: arc {kind} from {related} to {name} is not a "
                                  f"register arc of {args.clock}")

        budget_min = budget["min"]
        budget_max = budget["max"]
        if direction == "output":
            # Launch: latest is the budget's required time at the pin less the
            # setup margin, earliest the guaranteed hold less the hold margin,
            # both counted from the clk pin
            late = arrival + period - setup_uncertainty - budget_max + setup_margin
            early = arrival + hold_uncertainty - budget_min - hold_margin
            if early > late:
                raise BudgetError(f"output {name}: earliest arc {early:.1f} ps after its latest {late:.1f} ps")
            if name not in slowest or name not in fastest:
                raise BudgetError(f"{slew_path} or {args.view} has no output transition of {name}")
            block = output_arcs(args.clock, early / scale, late / scale, fastest[name], slowest[name],
                                args.early_derate, args.late_derate)
            summary[bus or name] = (f"out {budget_min:.0f} / {budget_max:.0f} ps, arcs {early:.1f} / "
                                    f"{late:.1f} ps, transitions {fastest[name] * scale:.1f} / "
                                    f"{slowest[name] * scale:.1f} ps")
        else:
            # Capture: the top's timer adds the clk pin arrival and its own
            # uncertainty, so these leave the latest data at the budget less
            # the setup margin and the earliest at the budget plus the hold margin
            setup = period - setup_uncertainty - arrival - budget_max + setup_margin
            hold = arrival + budget_min + hold_margin - hold_uncertainty
            block = input_arcs(args.clock, setup / scale, hold / scale)
            summary[bus or name] = f"in {budget_min:.0f} / {budget_max:.0f} ps, setup {setup:.1f} / hold {hold:.1f} ps"

        # Splice from the first timing group to the end of the last
        start = timings[0].start
        end = timings[-1].end
        for other in pin.children:
            if other.kind != "group" or other.name != "timing":
                if start < other.start < end:
                    raise BudgetError(f"{args.view}: pin {name} has attributes between its timing groups")
        edits.append((start, end, block.lstrip()))

    if missing:
        raise BudgetError(f"no {args.mode} budget in {args.budgets} for: " + ", ".join(missing))
    unused = [f"{budget['direction']} budget '{budget['pattern']}'" for budget in budgets if not budget["used"]]
    if unused:
        raise BudgetError(f"{args.budgets} names no pin of {cell.args} with its " + ", ".join(unused))

    for start, end, block in sorted(edits, reverse=True):
        text = text[:start] + block + text[end:]

    # Header and library name, in place of the real view's own header
    body = text[library.start:].replace(f"library ({library.args})", f"library ({library.args}_budget)", 1)
    header = (f"/* generated-by: scripts/budget_model.py */\n"
              f"/* Budget model of {cell.args} at {args.corner}: {args.view.name} with its data arcs "
              f"from the {args.mode} budgets of {args.budgets.name}, {period:g} ps, "
              f"mean register arrival {arrival:g} ps. Early arcs carry an sdf_cond. */\n")
    result = header + body
    return result, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--view", type=Path, required=True, help="real timing view of one corner")
    parser.add_argument("--budgets", type=Path, required=True, help="sign-off configuration with [[timing.port]]")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--arrival", type=Path, required=True, help="the partition's clock_arrival.txt")
    parser.add_argument("--period", type=float, required=True, help="ps")
    parser.add_argument("--setup-uncertainty", type=float, required=True, help="ps")
    parser.add_argument("--hold-uncertainty", type=float, required=True, help="ps")
    parser.add_argument("--setup-margin", type=float, default=50.0, help="ps")
    parser.add_argument("--hold-margin", type=float, default=30.0, help="ps")
    parser.add_argument("--late-derate", type=float, default=1.0)
    parser.add_argument("--early-derate", type=float, default=1.0)
    parser.add_argument("--transition-view", type=Path,
                        help="view whose slowest output transitions the late arcs take, the slow corner's")
    parser.add_argument("--transition-load", type=float,
                        help="fF at which the slowest transitions are read, in place of the sign-off load")
    parser.add_argument("--output", type=Path, required=True)
    args = parser.parse_args()

    try:
        model, summary = build_model(args)
    except (BudgetError, tomllib.TOMLDecodeError, ValueError) as error:
        print(f"budget_model: {error}", file=sys.stderr)
        return 1

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(model)
    print(f"budget_model: {args.output}")
    for name, line in summary.items():
        print(f"  {name}: {line}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
