# Gate-level netlist with cell functions, for cone queries on a routed top

import glob
import gzip
import re
from pathlib import Path

SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG|fakeregfile|plane_slice)")
TIE = {"TIELOx1": 0, "TIEHIx1": 1}


def read_functions(lib_dir):
    """Output pin functions of every combinational cell, from the TT views."""
    functions = {}
    files = sorted(glob.glob(f"{lib_dir}/*_TT_nldm_*.lib*"))
    if not files:
        raise SystemExit(f"netlist_cones: no TT Liberty views in {lib_dir}")
    for name in files:
        opener = gzip.open if name.endswith(".gz") else open
        with opener(name, "rt") as handle:
            text = handle.read()
        for cell in re.finditer(r'cell\s*\(\s*"?(\w+)"?\s*\)', text):
            start = cell.end()
            following = text.find("cell (", start)
            body = text[start:following if following > 0 else len(text)]
            for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{([^{}]*)', body):
                found = re.search(r'\bfunction\s*:\s*"([^"]+)"', pin.group(2))
                if found and "direction : output" in pin.group(2):
                    functions.setdefault(cell.group(1), {})[pin.group(1)] = found.group(1)
    return functions


def python_expression(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([A-Z][A-Z0-9]*)\b", r"pins['\1']", expression)


class Netlist:
    def __init__(self, verilog, functions):
        self.functions = functions
        self.cells = {}
        self.driver = {}
        self.loads = {}
        text = Path(verilog).read_text()
        body = text[text.find(");") + 2:]
        pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
        for match in pattern.finditer(body):
            master, name = match.group(1), match.group(2).lstrip("\\")
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            pins = {}
            for pin in re.finditer(r"\.(\w+)\((\\\S+\s|[^()\s]*)\s*\)", match.group(3)):
                pins[pin.group(1)] = pin.group(2).strip().lstrip("\\")
            self.cells[name] = (master, pins)
            cell_functions = functions.get(master, {})
            for pin, net in pins.items():
                if not net:
                    continue
                if pin in cell_functions or pin == "QN" or (master.startswith("TIE") and pin in ("L", "H")):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def kind(self, name):
        master = self.cells[name][0]
        return master.split("_ASAP7")[0]

    def is_register(self, name):
        return bool(SEQUENTIAL.match(self.cells[name][0]))

    def leaves(self, net, limit=24, depth=12):
        """Register outputs, ports and ties that a net's combinational cone reads."""
        found = set()
        stack = [(net, 0)]
        seen = set()
        while stack:
            current, level = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            source = self.driver.get(current)
            if source is None or self.is_register(source[0]) or self.kind(source[0]) in TIE or level >= depth:
                found.add(current)
                if len(found) > limit:
                    return None
                continue
            master, pins = self.cells[source[0]]
            function = self.functions[master][source[1]]
            for pin in set(re.findall(r"\b([A-Z][A-Z0-9]*)\b", function)):
                stack.append((pins[pin], level + 1))
        return found

    def evaluate(self, net, values, cache=None):
        """Value of a net as a bit vector, given bit vectors of its leaves."""
        cache = {} if cache is None else cache
        if net in values:
            return values[net]
        if net in cache:
            return cache[net]
        name, pin = self.driver[net]
        master, connections = self.cells[name]
        if self.kind(name) in TIE:
            result = -TIE[self.kind(name)] & values["__ones__"] if TIE[self.kind(name)] else 0
            cache[net] = result
            return result
        function = self.functions[master][pin]
        inputs = {}
        for used in set(re.findall(r"\b([A-Z][A-Z0-9]*)\b", function)):
            inputs[used] = self.evaluate(connections[used], values, cache)
        result = eval(python_expression(function), {}, {"pins": inputs}) & values["__ones__"]
        cache[net] = result
        return result


def truth_vectors(variables):
    """One bit vector a variable over every assignment of the variables."""
    count = len(variables)
    size = 1 << count
    vectors = {}
    for index, variable in enumerate(variables):
        bits = 0
        for row in range(size):
            if row >> index & 1:
                bits |= 1 << row
        vectors[variable] = bits
    vectors["__ones__"] = (1 << size) - 1
    return vectors
