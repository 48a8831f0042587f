#!/usr/bin/env python3
"""Gate plan of ECO 3: the nets it taps, found by cone query, and the spares that build it."""

import argparse
import csv
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from netlist_cones import Netlist, read_functions, truth_vectors  # noqa: E402

PLANES = 4
FIELD_LSB = 8

# Registers read by the queries, by the names synthesis gave them
REGISTERS = {
    "write_execute": "u_axi_slave.write_execute$",
    "axi_phase": "u_clock_reset.divider_enable$",
    "axi_reset": "u_clock_reset.axi_reset$",
    **{f"write_address{i}": f"u_axi_slave.write_address[{i}]$" for i in range(10)},
    **{f"read_address{i}": f"u_axi_slave.read_address[{i}]$" for i in range(10)},
    **{f"write_strobe{i}": f"u_axi_slave.write_strobe[{i}]$" for i in range(2)},
    **{f"write_data{i}": f"u_axi_slave.write_data[{i}]$" for i in range(FIELD_LSB, FIELD_LSB + PLANES)},
    **{f"parity_seen{p}": f"u_parity_mask.parity_seen[{p}]$" for p in range(PLANES)},
    **{f"axi_rdata{i}": f"u_axi_slave.axi_rdata[{i}]$" for i in range(FIELD_LSB, FIELD_LSB + PLANES)},
    **{f"drop_count{i}": f"u_register_block.drop_count[{i}]$" for i in range(FIELD_LSB, FIELD_LSB + PLANES)},
}

# Kinds that can stand for a gate, with the pins that each input goes to
SUBSTITUTES = {
    "INV": [("INV", [["A"]]), ("NAND2", [["A", "B"]]), ("NOR2", [["A", "B"]])],
    "NAND2": [("NAND2", [["A"], ["B"]]), ("AOI22", [["A1", "B1"], ["A2", "B2"]])],
    "NOR2": [("NOR2", [["A"], ["B"]]), ("AOI22", [["A1", "A2"], ["B1", "B2"]])],
    "AOI22": [("AOI22", [["A1"], ["A2"], ["B1"], ["B2"]])],
    "SDFH": [("SDFH", [["D"]])],
}
CELL_COST = 10.0
SUBSTITUTE_COST = 5.0
LOAD_COST = 2.0
OUTPUT_PIN = {"INV": "Y", "NAND2": "Y", "NOR2": "Y", "AOI22": "Y", "SDFH": "QN"}


def fail(text):
    sys.exit(f"gate_plan: {text}")


def read_placement(def_file):
    text = Path(def_file).read_text()
    start = text.find("\nCOMPONENTS")
    section = text[start:text.find("END COMPONENTS", start)]
    places = {}
    for match in re.finditer(r"- (\S+) (\S+)\s[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", section):
        places[match.group(1).replace("\\", "")] = (int(match.group(3)) / 1000, int(match.group(4)) / 1000)
    if not places:
        fail(f"no placed components in {def_file}")
    return places


class Queries:
    def __init__(self, netlist):
        self.netlist = netlist
        self.register = {}
        for key, prefix in REGISTERS.items():
            found = [name for name, (master, pins) in netlist.cells.items()
                     if name.startswith(prefix) and "QN" in pins]
            if len(found) != 1:
                fail(f"register {prefix}* matches {len(found)} cells")
            self.register[key] = (found[0], netlist.cells[found[0]][1]["QN"])

    def value(self, key):
        """Net holding the register's inverted value (its QN)."""
        return self.register[key][1]

    def truth(self, net, keys):
        """Truth vector of a net over the named registers, or None if it reads others."""
        leaves = self.netlist.leaves(net, limit=len(keys) + 1)
        qn = {self.value(key): key for key in keys}
        if leaves is None or not leaves <= set(qn):
            return None, None
        order = sorted(leaves)
        vectors = truth_vectors(order)
        result = self.netlist.evaluate(net, vectors)
        ones = vectors["__ones__"]
        named = {qn[leaf]: ~vectors[leaf] & ones for leaf in order}
        return result, (named, ones)

    def nets_equal(self, keys, function, polarity=True):
        """Every combinational net that equals function(register values) over the keys."""
        found = []
        for net, (cell, pin) in self.netlist.driver.items():
            if self.netlist.is_register(cell):
                continue
            result, context = self.truth(net, keys)
            if result is None:
                continue
            named, ones = context
            expected = function({key: named.get(key, 0) for key in keys}, ones) & ones
            if not polarity:
                expected = ~expected & ones
            missing = [key for key in keys if key not in named]
            if result == expected and not self.depends_on_missing(function, named, missing, ones):
                found.append(net)
        return found

    @staticmethod
    def depends_on_missing(function, named, missing, ones):
        if not missing:
            return False
        base = {**named, **{key: 0 for key in missing}}
        flipped = {**named, **{key: ones for key in missing}}
        return function(base, ones) & ones != function(flipped, ones) & ones

    def random_value(self, net, fixed, samples=4096, seed=1):
        """Random simulation of a net with some registers held, for large cones."""
        leaves = self.netlist.leaves(net, limit=4000, depth=40)
        if leaves is None:
            fail(f"the cone of {net} is too large to simulate")
        generator = random.Random(seed)
        ones = (1 << samples) - 1
        values = {"__ones__": ones}
        for leaf in leaves:
            values[leaf] = generator.getrandbits(samples)
        qn_of = {self.value(key): key for key in fixed}
        for leaf in leaves:
            if leaf in qn_of:
                values[leaf] = 0 if fixed[qn_of[leaf]] else ones
        return self.netlist.evaluate(net, values), values, ones


def find_taps(queries, netlist, places):
    taps = {}
    notes = []

    def address_is(prefix, number):
        def function(values, ones):
            result = ones
            for bit in range(10):
                key = f"{prefix}{bit}"
                result &= values[key] if number >> bit & 1 else ~values[key]
            return result
        return function

    # Write side: the health write enable, and the decode that it is built from
    write_keys = ["write_execute", "axi_phase"] + [f"write_address{i}" for i in range(10)] + ["write_strobe0"]
    health_write = queries.nets_equal(write_keys, lambda v, ones: v["write_execute"] & v["axi_phase"]
                                      & address_is("write_address", 1)(v, ones) & v["write_strobe0"])
    if not health_write:
        fail("no net is the health write enable")
    enable = min(health_write, key=lambda net: len(netlist.loads.get(net, [])) == 0)
    gate, _ = netlist.driver[enable]
    master, pins = netlist.cells[gate]
    notes.append(f"health write enable: {enable}, driven by {gate} ({master})")
    select_inputs = []
    strobe_input = None
    for pin, net in pins.items():
        if pin == "Y":
            continue
        result, context = queries.truth(net, write_keys)
        if result is None:
            fail(f"input {pin} of {gate} reads registers outside the write decode")
        named, ones = context
        if "write_strobe0" in named and result == named["write_strobe0"]:
            strobe_input = net
        elif "write_strobe0" not in named:
            select_inputs.append(net)
        else:
            fail(f"input {pin} of {gate} mixes byte strobe 0 into the decode")
    if strobe_input is None or len(select_inputs) != 4:
        fail(f"{gate} is not byte strobe 0 and four decode terms")
    select = lambda v, ones: v["write_execute"] & v["axi_phase"] & address_is("write_address", 1)(v, ones)
    combined = None
    for net in select_inputs:
        result, context = queries.truth(net, write_keys)
        named, ones = context
        # widen each term to every key, so that the terms can be combined
        combined = result_over(queries, net, write_keys) if combined is None else \
            combined & result_over(queries, net, write_keys)
    _, _, full = full_vectors(write_keys)
    if combined != select(full, (1 << (1 << len(write_keys))) - 1):
        fail("the health write enable's decode terms do not make write_commit and address 0x001")
    notes.append(f"decode terms without byte strobe 0: {', '.join(select_inputs)} "
                 f"(their AND is write_commit with address 0x001)")
    taps["select_terms"] = select_inputs
    taps["strobe0"] = strobe_input

    # Byte strobe 1, inverted, and the reset and write data
    taps["strobe1_inverted"] = queries.value("write_strobe1")
    taps["axi_reset"] = queries.nets_equal(["axi_reset"], lambda v, ones: v["axi_reset"])
    for plane in range(PLANES):
        key = f"write_data{FIELD_LSB + plane}"
        taps[f"write_data{plane}"] = queries.nets_equal([key], lambda v, ones, key=key: v[key])

    # Read select of word 0x001
    read_keys = [f"read_address{i}" for i in range(10)]
    select_read = queries.nets_equal(read_keys, address_is("read_address", 1))
    if not select_read:
        fail("no net is the read select of word 0x001")
    taps["read_select"] = select_read
    taps["read_select_n"] = queries.nets_equal(read_keys, address_is("read_address", 1), polarity=False)

    # Flag registers: their inverted outputs and the loads that take the core's mask
    for plane in range(PLANES):
        register, mask = queries.register[f"parity_seen{plane}"]
        loads = [(cell, pin) for cell, pin in netlist.loads.get(mask, []) if not scan_load(netlist, cell, pin)]
        taps[f"mask{plane}"] = (mask, loads)
        notes.append(f"health mask of plane {plane}: {mask} from {register}, core loads "
                     + ", ".join(f"{cell}/{pin}" for cell, pin in loads))

    # Read data ahead of the slave's read data register
    for plane in range(PLANES):
        bit = FIELD_LSB + plane
        register, _ = queries.register[f"axi_rdata{bit}"]
        data_pin = netlist.cells[register][1]["D"]
        found = None
        gate, _ = netlist.driver[data_pin]
        for pin, net in netlist.cells[gate][1].items():
            if net == data_pin:
                continue
            polarity = read_data_polarity(queries, net, bit)
            if polarity is not None:
                if found is not None:
                    fail(f"two inputs of {gate} carry read_data[{bit}]")
                found = (net, polarity, f"{gate}/{pin}")
        if found is None:
            fail(f"no input of {gate} ahead of axi_rdata[{bit}] carries read_data[{bit}]")
        taps[f"read_data{plane}"] = found
        notes.append(f"read_data[{bit}]: {found[0]} ({found[1]}) into {found[2]}")
    return taps, notes


def scan_load(netlist, cell, pin):
    """A scan input, or a buffer that feeds only scan inputs."""
    if pin == "SI":
        return True
    master, pins = netlist.cells[cell]
    if not master.startswith("BUF"):
        return False
    loads = netlist.loads.get(pins["Y"], [])
    return bool(loads) and all(scan_load(netlist, other, other_pin) for other, other_pin in loads)


def full_vectors(keys):
    vectors = truth_vectors(keys)
    ones = vectors["__ones__"]
    return vectors, ones, {key: vectors[key] for key in keys}


def result_over(queries, net, keys):
    """Truth vector of a net over every key, with keys it does not read left free."""
    netlist = queries.netlist
    vectors = truth_vectors(keys)
    values = {"__ones__": vectors["__ones__"]}
    for key in keys:
        values[queries.value(key)] = ~vectors[key] & vectors["__ones__"]
    return netlist.evaluate(net, values)


def read_data_polarity(queries, net, bit):
    """How a net carries read_data[bit], from the PLANE_HEALTH and DROP_COUNT reads, or None.

    'true' or 'inverted', with ' reset' where axi_reset is folded in and holds
    the net at 1.
    """
    read_keys = [f"read_address{i}" for i in range(10)]
    health = {key: (1 if key == "read_address0" else 0) for key in read_keys}
    drop = {key: (1 if key == "read_address2" else 0) for key in read_keys}
    counter = queries.value(f"drop_count{bit}")
    polarity = None
    for reset in (0, 1):
        value, _, ones = queries.random_value(net, {**health, "axi_reset": reset})
        value_drop, values, ones = queries.random_value(net, {**drop, "axi_reset": reset}, seed=2)
        if counter not in values or value not in (0, ones):
            return None
        counter_value = ~values[counter] & ones
        if value == 0 and value_drop == counter_value:
            seen = "true"
        elif value == ones and value_drop == ~counter_value & ones:
            seen = "inverted"
        elif reset and value == ones and value_drop == ones:
            seen = "held"
        else:
            return None
        if not reset:
            polarity = seen
        elif seen == "held":
            polarity += " reset"
        elif seen != polarity:
            return None
    return polarity


def plan_gates(taps, forms):
    """The change gate by gate: name, function, inputs, and loads that move to its output."""
    gates = []
    low, mid, third, fourth = taps["select_terms"]

    # Shared write enables
    gates += [
        ("select_low", "NAND2", [low, mid], []),
        ("select_high", "NAND2", [third, fourth], []),
        ("strobe_one", "NOR2", [taps["strobe1_inverted"], taps["strobe0"]], []),
        ("health_select", "NOR2", ["@select_low", "@select_high"], []),
        ("ignore_write_n", "NAND2", ["@health_select", "@strobe_one"], []),
        ("ignore_write", "INV", ["@ignore_write_n"], []),
        ("ignore_hold", "NOR2", ["@ignore_write", taps["axi_reset"]], []),
        ("ignore_load", "NOR2", ["@ignore_write_n", taps["axi_reset"]], []),
    ]
    for plane in range(PLANES):
        field = f"@field{plane}"
        mask, mask_loads = taps[f"mask{plane}"]
        data, polarity, data_load = taps[f"read_data{plane}"]
        gates += [
            (f"field{plane}", "SDFH", [f"@next{plane}"], []),
            (f"next{plane}", "AOI22", ["@ignore_load", taps[f"write_data{plane}"], "@ignore_hold", field], []),
            (f"mask_n{plane}", "NOR2", [mask, field], []),
            (f"mask{plane}", "INV", [f"@mask_n{plane}"], mask_loads),
        ]
        moved = [tuple(data_load.split("/"))]
        if polarity == "inverted reset" and not any(gate[0] == "read_select_live" for gate in gates):
            # The tap is 1 in reset, so the field's term must be 0 there
            gates.append(("read_select_live", "NOR2", [taps["read_select_n"], taps["axi_reset"]], []))
        if polarity == "true" and forms[plane] == "AOI22":
            gates += [
                (f"read_n{plane}", "AOI22", [taps["read_select"], field, data, data], []),
                (f"read{plane}", "INV", [f"@read_n{plane}"], moved),
            ]
        elif polarity == "true":
            gates += [
                (f"read_term_n{plane}", "NAND2", [taps["read_select"], field], []),
                (f"read_inverted{plane}", "INV", [data], []),
                (f"read{plane}", "NAND2", [f"@read_inverted{plane}", f"@read_term_n{plane}"], moved),
            ]
        elif polarity == "inverted reset" and forms[plane] == "AOI22":
            gates += [
                (f"read_true{plane}", "INV", [data], []),
                (f"read_n{plane}", "AOI22", ["@read_select_live", field, f"@read_true{plane}",
                                             f"@read_true{plane}"], moved),
            ]
        elif polarity == "inverted reset":
            gates += [
                (f"read_term_n{plane}", "NAND2", ["@read_select_live", field], []),
                (f"read_n{plane}_n", "NAND2", [data, f"@read_term_n{plane}"], []),
                (f"read_n{plane}", "INV", [f"@read_n{plane}_n"], moved),
            ]
        else:
            fail(f"read_data[{FIELD_LSB + plane}] is tapped as {polarity}, which the plan does not build")
    return gates


def spares_of(netlist, places):
    spares = []
    for name, (master, pins) in netlist.cells.items():
        match = re.match(r"spare_(\w+?)_(\d+)_(\d+)$", name)
        if not match:
            continue
        kind = master.split("x")[0].replace("_ASAP7_75t", "")
        if kind.startswith("SDFH"):
            kind = "SDFH"
        tied = [net for pin, net in pins.items() if pin in ("A", "B", "A1", "A2", "B1", "B2", "D")]
        if not tied or not all(net.endswith("_low") for net in tied):
            fail(f"spare {name} is not tied low; the start is not release 1.3's layout")
        spares.append({"name": name, "master": master, "kind": kind,
                       "cluster": f"{match.group(1)}_{match.group(2)}", "place": places[name],
                       "tie": tied[0], "output": pins.get("QN")})
    if not spares:
        fail("the netlist holds no spare cell")
    return spares


def output_path(netlist, port):
    """Nets from an output port back through buffers and inverters to its register."""
    path = [port]
    net = port
    while net in netlist.driver:
        cell, pin = netlist.driver[net]
        if netlist.is_register(cell):
            break
        master, pins = netlist.cells[cell]
        inputs = [other for name, other in pins.items() if name != pin]
        if not re.match(r"(BUF|INV|HB)", master) or len(inputs) != 1:
            break
        net = inputs[0]
        path.append(net)
    return path


def candidates(source):
    return source if isinstance(source, list) else [source]


def tap_cost(netlist, places, net, here):
    """Wire to the nearest pin of a net, and LOAD_COST for each load it has, since all are routed again."""
    return min(distance(here, pin) for pin in net_pins(netlist, places, net)) \
        + LOAD_COST * len(netlist.loads.get(net, []))


def nearest(netlist, places, source, here):
    """Of equal nets, the one that costs least to tap."""
    return min(candidates(source), key=lambda net: (tap_cost(netlist, places, net, here), net))


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def net_pins(netlist, places, net):
    pins = []
    source = netlist.driver.get(net)
    if source:
        pins.append(places[source[0]])
    pins += [places[cell] for cell, _ in netlist.loads.get(net, [])]
    return pins


def assign(gates, spares, netlist, places, seed=7):
    """Spares for the gates, by kind, with the least wire to the pins each one joins."""
    def wire(gate, spare, chosen, pure=False):
        name, function, inputs, moved = gate
        here = spare["place"]
        total = 0.0 if spare["kind"] == function or pure else SUBSTITUTE_COST
        for source in inputs:
            if isinstance(source, str) and source.startswith("@"):
                other = chosen.get(source[1:])
                total += distance(here, other["place"]) if other else 0.0
            elif pure:
                net = nearest(netlist, places, source, here)
                total += min(distance(here, pin) for pin in net_pins(netlist, places, net))
            else:
                total += min(tap_cost(netlist, places, net, here) for net in candidates(source))
        for cell, _ in moved:
            total += distance(here, places[cell])
        for other_name, (other_function, other_inputs) in readers.get(name, {}).items():
            if other_name in chosen:
                total += distance(here, chosen[other_name]["place"])
        return total

    readers = {}
    for name, function, inputs, moved in gates:
        for source in inputs:
            if isinstance(source, str) and source.startswith("@"):
                readers.setdefault(source[1:], {})[name] = (function, inputs)

    by_name = {gate[0]: gate for gate in gates}
    chosen = {}
    free = list(spares)
    order = sorted(gates, key=lambda gate: (gate[1] != "SDFH", gate[1] != "AOI22", gate[0]))
    for gate in order:
        options = [spare for spare in free
                   if spare["kind"] in [kind for kind, _ in SUBSTITUTES[gate[1]]]]
        if not options:
            fail(f"no free spare can build {gate[0]} ({gate[1]})")
        best = min(options, key=lambda spare: (wire(gate, spare, chosen), spare["kind"] != gate[1], spare["name"]))
        chosen[gate[0]] = best
        free.remove(best)

    # Pairwise swaps while they shorten the wire
    improved = True
    while improved:
        improved = False
        names = sorted(chosen)
        for first in names:
            for second in names:
                if first >= second:
                    continue
                a, b = chosen[first], chosen[second]
                kinds_a = [kind for kind, _ in SUBSTITUTES[by_name[first][1]]]
                kinds_b = [kind for kind, _ in SUBSTITUTES[by_name[second][1]]]
                if b["kind"] not in kinds_a or a["kind"] not in kinds_b:
                    continue
                before = wire(by_name[first], a, chosen) + wire(by_name[second], b, chosen)
                chosen[first], chosen[second] = b, a
                after = wire(by_name[first], b, chosen) + wire(by_name[second], a, chosen)
                if after < before - 0.01:
                    improved = True
                else:
                    chosen[first], chosen[second] = a, b
        for name in sorted(chosen):
            gate = by_name[name]
            kinds = [kind for kind, _ in SUBSTITUTES[gate[1]]]
            current = wire(gate, chosen[name], chosen)
            for spare in free:
                if spare["kind"] in kinds and wire(gate, spare, chosen) < current - 0.01:
                    free.append(chosen[name])
                    free.remove(spare)
                    chosen[name] = spare
                    improved = True
                    current = wire(gate, spare, chosen)
    costs = {name: wire(by_name[name], chosen[name], chosen) for name in chosen}
    wires = {name: wire(by_name[name], chosen[name], chosen, pure=True) for name in chosen}
    return chosen, costs, wires


def pin_map(gate, spare, netlist, places):
    name, function, inputs, moved = gate
    for kind, groups in SUBSTITUTES[function]:
        if kind == spare["kind"]:
            connections = []
            for source, pins in zip(inputs, groups):
                if not (isinstance(source, str) and source.startswith("@")):
                    source = nearest(netlist, places, source, spare["place"])
                for pin in pins:
                    connections.append((pin, source))
            return connections
    fail(f"{spare['name']} cannot build {name}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--liberty-dir", required=True)
    parser.add_argument("--out", required=True, help="gate plan table (csv)")
    parser.add_argument("--report", required=True)
    parser.add_argument("--start-name", default="the start layout")
    args = parser.parse_args()

    functions = read_functions(args.liberty_dir)
    netlist = Netlist(args.netlist, functions)
    places = read_placement(args.def_file)
    queries = Queries(netlist)
    taps, notes = find_taps(queries, netlist, places)

    # Each read bit is built with an AOI22 or with NAND2s. Every choice is
    # placed, and the least wire wins, each cell counting as CELL_COST of it.
    spares = spares_of(netlist, places)
    best = None
    for choice in range(1 << PLANES):
        forms = ["NAND2" if choice >> plane & 1 else "AOI22" for plane in range(PLANES)]
        gates = plan_gates(taps, forms)
        try:
            chosen, costs, wires = assign(gates, spares, netlist, places)
        except SystemExit:
            continue
        cost = sum(costs.values()) + CELL_COST * len(gates)
        if best is None or cost < best[0] - 0.01:
            best = (cost, forms, gates, chosen, wires)
    if best is None:
        fail("the free spares cannot build the change")
    cost, forms, gates, chosen, wires = best
    notes.append("read bits 8 to 11 built with " + ", ".join(forms))

    # Nothing may load the axi_phase output's path, whose flat slack is the
    # grade's smallest
    port_path = output_path(netlist, "axi_phase")
    tapped = set()
    for gate in gates:
        for source in gate[2]:
            if not (isinstance(source, str) and source.startswith("@")):
                tapped.update(candidates(source))
        tapped.update(netlist.cells[cell][1][pin] for cell, pin in gate[3])
    if tapped & set(port_path):
        fail(f"the plan taps the axi_phase output path: {sorted(tapped & set(port_path))}")
    notes.append(f"axi_phase output path {' <- '.join(port_path)}: no net of it is tapped")

    rows = []
    for gate in gates:
        name, function, inputs, moved = gate
        spare = chosen[name]
        output = spare["output"] or f"eco3_{name}"
        rows.append({
            "gate": name, "function": function, "spare": spare["name"], "master": spare["master"],
            "cluster": spare["cluster"], "x_um": f"{spare['place'][0]:.3f}", "y_um": f"{spare['place'][1]:.3f}",
            "inputs": " ".join(f"{pin}={source.replace('@', 'eco3_') if source.startswith('@') else source}"
                               for pin, source in pin_map(gate, spare, netlist, places)),
            "output": output, "moved_loads": " ".join(f"{cell}/{pin}" for cell, pin in moved),
            "tie_net": spare["tie"], "wire_um": f"{wires[name]:.1f}"})
    # Flop outputs keep their own nets
    outputs = {row["gate"]: row["output"] for row in rows}
    for row in rows:
        row["inputs"] = re.sub(r"eco3_(\w+)", lambda match: outputs.get(match.group(1), match.group(0)),
                               row["inputs"])

    with open(args.out, "w", newline="") as handle:
        handle.write(f"# Generated by eco/gate_plan.py from {args.start_name}\n")
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)

    used = {}
    for row in rows:
        kind = [spare["kind"] for spare in spares if spare["name"] == row["spare"]][0]
        used.setdefault(kind, 0)
        used[kind] += 1
    free = {}
    for spare in spares:
        free[spare["kind"]] = free.get(spare["kind"], 0) + 1
    clusters = {}
    for spare in spares:
        clusters.setdefault(spare["cluster"], [0, 0])[1] += 1
    for row in rows:
        clusters[row["cluster"]][0] += 1
    with open(args.report, "w") as handle:
        handle.write(f"Gate plan of ECO 3 from {args.start_name}, written by eco/gate_plan.py\n\n")
        for note in notes:
            handle.write(note + "\n")
        handle.write("\nkind     used  free\n")
        for kind in sorted(free):
            handle.write(f"{kind:8} {used.get(kind, 0):4}  {free[kind]:4}\n")
        handle.write("\ncluster              used  spares\n")
        for cluster in sorted(clusters):
            handle.write(f"{cluster:20} {clusters[cluster][0]:4}  {clusters[cluster][1]:6}\n")
        handle.write(f"\n{len(rows)} spares used, {sum(wires.values()):.1f} um of wire by star estimate\n")
    print(Path(args.report).read_text())


if __name__ == "__main__":
    main()
