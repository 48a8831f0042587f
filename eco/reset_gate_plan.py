#!/usr/bin/env python3
"""Gate plan of ECO 4 on the 900 MHz top: AXI writes act only while axi_run is high."""

import argparse
import csv
import itertools
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from gate_plan import distance, output_path, read_placement  # noqa: E402
from netlist_cones import Netlist, read_functions, truth_vectors  # noqa: E402

REGISTERS = {
    "write_execute": "u_axi_slave.write_execute$",
    "axi_phase": "u_clock_reset.divider_enable$",
    "axi_run": "u_clock_reset.u_axi_run_sync.data_out$",
    "axi_reset": "u_clock_reset.axi_reset$",
    "sweep_active": "u_reach_table.sweep_active$",
    **{f"write_address{i}": f"u_axi_slave.write_address[{i}]$" for i in range(10)},
}
REACH_MEMORY = "u_reach_table.u_reach_memory.u_macro"
REACH_ENABLE_PIN = "wen_in"

# Registers that the commit may reach, by the RTL's names. The parity ignore
# field is ECO 3's spare flops.
COMMIT_TARGETS = {
    "PLANE_HEALTH": r"u_register_block\.plane_health\[",
    "parity_ignore (ECO 3's spare flops)": r"spare_\w+_7$",
    "DROP_COUNT": r"u_register_block\.drop_count\[",
    "CONT_DROP_COUNT": r"u_register_block\.cont_drop_count\[",
    "CREDIT_ERROR": r"u_register_block\.credit_error_count\[",
    "REQ_ERROR_COUNT": r"u_register_block\.req_error_count\[",
}

# Kinds that can stand for a gate, with the pins that each input goes to
SUBSTITUTES = {
    "INV": [("INV", [["A"]]), ("NAND2", [["A", "B"]]), ("NOR2", [["A", "B"]])],
    "NAND2": [("NAND2", [["A"], ["B"]]), ("AOI22", [["A1", "B1"], ["A2", "B2"]]),
              ("OAI22", [["A1", "A2"], ["B1", "B2"]])],
    "NOR2": [("NOR2", [["A"], ["B"]]), ("AOI22", [["A1", "A2"], ["B1", "B2"]]),
             ("OAI22", [["A1", "B1"], ["A2", "B2"]])],
}
SUBSTITUTE_COST = 5.0
INPUT_PINS = ("A", "B", "A1", "A2", "B1", "B2", "D")
SAMPLES = 16


def fail(text):
    sys.exit(f"reset_gate_plan: {text}")


def index(netlist):
    """Drivers and loads of every net, from the cells and their pins."""
    netlist.driver = {}
    netlist.loads = {}
    for name, (master, pins) in netlist.cells.items():
        functions = netlist.functions.get(master, {})
        for pin, net in pins.items():
            if not net:
                continue
            if pin in functions or pin == "QN" or (master.startswith("TIE") and pin in ("L", "H")):
                netlist.driver[net] = (name, pin)
            else:
                netlist.loads.setdefault(net, []).append((name, pin))


class Cones:
    def __init__(self, netlist):
        self.netlist = netlist
        self.register = {}
        for key, prefix in REGISTERS.items():
            found = [name for name, (master, pins) in netlist.cells.items()
                     if name.startswith(prefix) and "QN" in pins]
            if len(found) != 1:
                fail(f"register {prefix}* matches {len(found)} cells")
            self.register[key] = (found[0], netlist.cells[found[0]][1]["QN"])
        self.address = {self.qn(f"write_address{i}") for i in range(10)}

    def qn(self, key):
        return self.register[key][1]

    def fanout(self, net):
        """Combinational nets that a net reaches, and the register and macro pins they end on."""
        seen, stack, ends = set(), [net], set()
        while stack:
            current = stack.pop()
            for cell, pin in self.netlist.loads.get(current, []):
                master, pins = self.netlist.cells[cell]
                if self.netlist.is_register(cell):
                    ends.add((cell, pin))
                    continue
                for out_pin, out_net in pins.items():
                    if out_pin in self.netlist.functions.get(master, {}) and out_net not in seen:
                        seen.add(out_net)
                        stack.append(out_net)
        return seen, ends

    def vectors(self, nets, fixed=(), seed=3):
        """Values for the leaves of the nets: every leaf exhaustively up to 14 of them, else
        the write address exhaustively and the rest at random."""
        leaves = set()
        for net in nets:
            found = self.netlist.leaves(net, limit=6000, depth=80)
            if found is None:
                fail(f"the cone of {net} is too large")
            leaves |= found
        leaves = sorted(leaves - set(fixed))
        if len(leaves) <= 14:
            return truth_vectors(leaves)
        address = [leaf for leaf in leaves if leaf in self.address]
        rest = [leaf for leaf in leaves if leaf not in self.address]
        table = truth_vectors(address)
        size = (1 << len(address)) * SAMPLES
        values = {"__ones__": (1 << size) - 1}
        for leaf in address:
            values[leaf] = sum(table[leaf] << (copy << len(address)) for copy in range(SAMPLES))
        generator = random.Random(seed)
        for leaf in rest:
            values[leaf] = generator.getrandbits(size)
        return values

    def evaluate(self, net, values, netlist=None):
        return (netlist or self.netlist).evaluate(net, dict(values))

    def nets_equal(self, key, inverted):
        """Every net that holds a register's value (or its complement), its QN included."""
        qn = self.qn(key)
        found = [qn] if inverted else []
        for net, (cell, pin) in self.netlist.driver.items():
            if self.netlist.is_register(cell) or net == qn:
                continue
            leaves = self.netlist.leaves(net, limit=1)
            if leaves != {qn}:
                continue
            value = self.netlist.evaluate(net, {qn: 0, "__ones__": 1})
            if value == (0 if inverted else 1):
                found.append(net)
        return found


def find_commit(cones):
    """The nets that carry write_execute && axi_phase, and the gate where both enter."""
    netlist = cones.netlist
    execute, phase = cones.qn("write_execute"), cones.qn("axi_phase")
    execute_cone, _ = cones.fanout(execute)
    phase_cone, _ = cones.fanout(phase)
    carriers, others = set(), set()
    for net in sorted(execute_cone & phase_cone):
        values = cones.vectors([net], fixed=(execute, phase))
        ones = values["__ones__"]
        results = {}
        for execute_value, phase_value in itertools.product((0, 1), repeat=2):
            values[execute] = 0 if execute_value else ones
            values[phase] = 0 if phase_value else ones
            results[execute_value, phase_value] = cones.evaluate(net, values)
        if results[0, 0] == results[0, 1] == results[1, 0]:
            carriers.add(net)
        else:
            others.add(net)
    frontier = []
    for net in sorted(carriers):
        cell, pin = netlist.driver[net]
        master, pins = netlist.cells[cell]
        raw = [(name, source) for name, source in pins.items()
               if name not in netlist.functions[master] and source not in carriers
               and (source in execute_cone | phase_cone or source in (execute, phase))]
        if raw:
            frontier.append((net, cell, master, raw))
    return carriers, others, frontier


def register_group(name):
    for group, pattern in COMMIT_TARGETS.items():
        if re.match(pattern, name):
            return group
    return None


def reach_enable(cones):
    """The reach table's write enable: the SRAM pin's net, back through buffers to its gate."""
    netlist = cones.netlist
    master, pins = netlist.cells.get(REACH_MEMORY, (None, {}))
    if REACH_ENABLE_PIN not in pins:
        fail(f"{REACH_MEMORY} has no pin {REACH_ENABLE_PIN}")
    pin_net = pins[REACH_ENABLE_PIN]
    chain = [pin_net]
    net = pin_net
    while True:
        cell, pin = netlist.driver[net]
        master, cell_pins = netlist.cells[cell]
        if not master.startswith("BUF"):
            break
        net = cell_pins["A"]
        chain.append(net)
    return pin_net, chain, cell


def plan_change(cones, netlist, commit_frontier, enable_gate):
    """The gates and the pins that move, from the cone query's findings."""
    execute_true = cones.nets_equal("write_execute", inverted=False)
    execute_false = cones.nets_equal("write_execute", inverted=True)
    run_true = cones.nets_equal("axi_run", inverted=False)
    run_false = cones.nets_equal("axi_run", inverted=True)
    phase_false = cones.nets_equal("axi_phase", inverted=True)
    port_path = set(output_path(netlist, "axi_phase"))
    phase_false = [net for net in phase_false if net not in port_path]
    notes = [f"write_execute: {', '.join(execute_true)}; inverted {', '.join(execute_false)}",
             f"axi_run: {', '.join(run_true)}; inverted {', '.join(run_false)}",
             f"axi_phase inverted, off the output port's path: {', '.join(phase_false)}",
             f"axi_phase output path: {' <- '.join(output_path(netlist, 'axi_phase'))}"]
    if not (execute_true and execute_false and run_true and run_false and phase_false):
        fail("a polarity of write_execute, axi_run or axi_phase is missing")

    # Commit: the frontier gate takes write_execute && axi_run in place of write_execute
    if len(commit_frontier) != 1:
        fail(f"the commit enters {len(commit_frontier)} gates, the plan handles one")
    net, cell, master, raw = commit_frontier[0]
    execute_pins = [pin for pin, source in raw if source in execute_true]
    if len(raw) != 2 or len(execute_pins) != 1:
        fail(f"{cell} takes {raw}, not write_execute and axi_phase once each")
    commit_pin = (cell, execute_pins[0])
    notes.append(f"commit enters at {cell} ({master}) -> {net}: {cell}/{execute_pins[0]} takes write_execute "
                 f"({dict(raw)[execute_pins[0]]}), the other pin axi_phase")

    # Reach write: the enable gate is (~A1 & ~A2) | ~B with A1 the OR of the
    # inverted decode, write_execute and axi_phase, A2 axi_reset, B ~sweep
    gate_master, gate_pins = netlist.cells[enable_gate]
    if not gate_master.startswith("OAI21"):
        fail(f"the reach enable gate {enable_gate} is {gate_master}, not an OAI21")
    term = gate_pins["A1"]
    term_cell, _ = netlist.driver[term]
    term_master, term_pins = netlist.cells[term_cell]
    if not term_master.startswith("OR"):
        fail(f"{term} comes from {term_master}, not an OR")
    reset_pin = [pin for pin in ("A1", "A2") if gate_pins[pin] in cones.nets_equal("axi_reset", inverted=False)]
    if reset_pin != ["A2"]:
        fail(f"{enable_gate}/A2 is not axi_reset")
    sweep = cones.nets_equal("sweep_active", inverted=True)
    if gate_pins["B"] not in sweep:
        fail(f"{enable_gate}/B is not ~sweep_active")
    term_execute = [pin for pin, source in term_pins.items() if source in execute_false]
    term_phase = [pin for pin, source in term_pins.items()
                  if source in cones.nets_equal("axi_phase", inverted=False)]
    if len(term_execute) != 1 or len(term_phase) != 1:
        fail(f"{term_cell} does not take ~write_execute and axi_phase once each")
    notes.append(f"reach write enable: {term_cell} ({term_master}) -> {term} = ~(write_execute && "
                 f"reach address && !axi_phase), {enable_gate}/A2 axi_reset ({gate_pins['A2']}), "
                 f"{enable_gate}/B ~sweep_active ({gate_pins['B']})")

    # gate: (name, function, inputs, moved loads); a source list is a set of equal nets
    gates = {
        "commit_run": ("NOR2", [execute_false, run_false], [commit_pin]),
        "reach_run_n": ("NAND2", [execute_true, run_true], [(term_cell, term_execute[0])]),
    }
    rewires = {
        "reach_phase": (phase_false, [(term_cell, term_phase[0])]),
        "reach_enable": ([term], [(enable_gate, "A2")]),
    }
    forms = {"reach_run_n": [("NAND2", [execute_true, run_true]), ("INV", ["@commit_run"])]}
    return gates, rewires, forms, notes, port_path


def spares_of(netlist, places, used):
    spares = []
    for name, (master, pins) in netlist.cells.items():
        match = re.match(r"spare_(\w+?)_(\d+)_(\d+)$", name)
        if not match or name in used:
            continue
        kind = master.split("x")[0].replace("_ASAP7_75t", "")
        kind = "SDFH" if kind.startswith("SDFH") else kind
        tied = [net for pin, net in pins.items() if pin in INPUT_PINS]
        if not tied or not all(net.endswith("_low") for net in tied):
            fail(f"spare {name} is not in the used list and not tied low")
        spares.append({"name": name, "master": master, "kind": kind,
                       "cluster": f"{match.group(1)}_{match.group(2)}", "place": places[name], "tie": tied[0]})
    return spares


def pin_places(netlist, places, net):
    found = []
    if net in netlist.driver:
        found.append(places[netlist.driver[net][0]])
    found += [places[cell] for cell, _ in netlist.loads.get(net, [])]
    return found


def nearest(netlist, places, nets, here):
    return min(nets, key=lambda net: (min(distance(here, pin) for pin in pin_places(netlist, places, net)), net))


def gate_wire(netlist, places, function, inputs, moved, spare, chosen):
    """Star wire of a gate on a spare: to the nearest pin of each input, and to each moved load."""
    here = spare["place"]
    total = 0.0
    for source in inputs:
        if isinstance(source, str):
            total += distance(here, chosen[source[1:]]["place"])
        else:
            net = nearest(netlist, places, source, here)
            total += min(distance(here, pin) for pin in pin_places(netlist, places, net))
    for cell, _ in moved:
        total += distance(here, places[cell])
    return total


def assign(netlist, places, gates, spares):
    """Every placement of the gates on free spares, least wire first (a substitute counts extra)."""
    names = list(gates)
    options = {name: [spare for spare in spares
                      if spare["kind"] in [kind for kind, _ in SUBSTITUTES[gates[name][0]]]] for name in names}
    results = []
    for choice in itertools.product(*(options[name] for name in names)):
        if len({spare["name"] for spare in choice}) < len(choice):
            continue
        chosen = dict(zip(names, choice))
        wires = {name: gate_wire(netlist, places, gates[name][0], gates[name][1], gates[name][2],
                                 chosen[name], chosen) for name in names}
        cost = sum(wires.values()) + sum(SUBSTITUTE_COST for name in names
                                         if chosen[name]["kind"] != gates[name][0])
        results.append((cost, chosen, wires))
    results.sort(key=lambda item: (item[0], [item[1][name]["name"] for name in names]))
    return results


def pin_map(function, spare, inputs, netlist, places, outputs):
    for kind, groups in SUBSTITUTES[function]:
        if kind == spare["kind"]:
            connections = []
            for source, pins in zip(inputs, groups):
                net = outputs[source[1:]] if isinstance(source, str) else \
                    nearest(netlist, places, source, spare["place"])
                connections += [(pin, net) for pin in pins]
            return connections
    fail(f"{spare['name']} cannot build {function}")


def apply_plan(netlist, rows):
    """A copy of the netlist with the plan's connections made."""
    changed = Netlist.__new__(Netlist)
    changed.functions = netlist.functions
    changed.cells = {name: (master, dict(pins)) for name, (master, pins) in netlist.cells.items()}
    for row in rows:
        if row["spare"]:
            master, pins = changed.cells[row["spare"]]
            for connection in row["inputs"].split():
                pin, net = connection.split("=")
                pins[pin] = net
            pins["Y"] = row["output"]
        for load in row["moved_loads"].split():
            cell, pin = load.rsplit("/", 1)
            changed.cells[cell][1][pin] = row["output"]
    index(changed)
    return changed


def check_plan(cones, changed, carriers, enable_net):
    """The changed netlist against the two functions of the patched RTL, cone by cone."""
    netlist = cones.netlist
    execute, phase, run, reset = (cones.qn(key) for key in ("write_execute", "axi_phase", "axi_run", "axi_reset"))
    notes = []

    # The SRAM's write enable: sweep_active || (write_execute && reach && axi_phase && axi_run),
    # which is the released enable with axi_phase inverted and axi_reset read as !axi_run
    leaves = netlist.leaves(enable_net, limit=16) | changed.leaves(enable_net, limit=16) | {run}
    values = truth_vectors(sorted(leaves))
    ones = values["__ones__"]
    after = changed.evaluate(enable_net, dict(values))
    released = dict(values)
    released[phase] = ~values[phase] & ones
    released[reset] = ~values[run] & ones
    if after != netlist.evaluate(enable_net, released):
        fail("the changed reach write enable is not axi_write_request && axi_phase && axi_run")
    notes.append(f"reach write enable {enable_net}: equal to the patched RTL's over all "
                 f"{bin(ones).count('1')} values of its {len(values) - 1} leaves")

    # Every register that a carrier reaches: write_execute read as write_execute && axi_run
    ends = set()
    for net in carriers:
        for cell, pin in netlist.loads.get(net, []):
            if netlist.is_register(cell) and pin != "SI":
                ends.add((cell, pin))
    for cell, pin in sorted(ends):
        net = netlist.cells[cell][1][pin]
        values = cones.vectors([net], fixed=(run,))
        ones = values["__ones__"]
        values[run] = random.Random(11).getrandbits(ones.bit_length())
        released = dict(values)
        released[execute] = values.get(execute, ones) | values[run]
        if execute not in values:
            fail(f"{cell}/{pin} does not read write_execute")
        if changed.evaluate(net, dict(values)) != netlist.evaluate(net, released):
            fail(f"{cell}/{pin} is not its released function with write_commit && axi_run")
    notes.append(f"{len(ends)} register inputs behind the commit: each equal to its released function "
                 f"with write_execute && axi_run for write_execute")
    return ends, notes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--liberty-dir", required=True)
    parser.add_argument("--used-spares", required=True, help="spares that earlier ECOs connected")
    parser.add_argument("--out", help="gate plan table (csv)")
    parser.add_argument("--report")
    parser.add_argument("--start-name", default="the start layout")
    parser.add_argument("--result", help="routed netlist of the ECO to check against the patched RTL instead")
    args = parser.parse_args()
    if not args.result and not (args.out and args.report):
        parser.error("--out and --report are needed to write a plan")

    functions = read_functions(args.liberty_dir)
    netlist = Netlist(args.netlist, functions)
    places = read_placement(args.def_file)
    cones = Cones(netlist)
    used = {line.split()[0] for line in Path(args.used_spares).read_text().splitlines()
            if line.strip() and not line.startswith("#")}
    notes = []

    # Cone query
    carriers, others, frontier = find_commit(cones)
    enable_net, enable_chain, enable_gate = reach_enable(cones)
    enable_cone = set(enable_chain)
    stack = list(enable_chain)
    while stack:
        net = stack.pop()
        cell, _ = netlist.driver[net]
        if netlist.is_register(cell):
            continue
        for pin, source in netlist.cells[cell][1].items():
            if pin not in netlist.functions[netlist.cells[cell][0]] and source not in enable_cone:
                enable_cone.add(source)
                stack.append(source)
    if not others <= enable_cone:
        fail(f"nets read write_execute and axi_phase other than as the commit: {sorted(others - enable_cone)}")
    notes.append(f"{len(carriers)} nets carry write_execute && axi_phase (each equal for 00, 01 and 10 of "
                 f"the two); {len(others)} others, all on the reach write enable {' <- '.join(enable_chain)}")
    ends = set()
    for net in carriers:
        for cell, pin in netlist.loads.get(net, []):
            if netlist.is_register(cell) and pin != "SI":
                ends.add(cell)
    groups = {}
    for cell in ends:
        group = register_group(cell)
        if group is None:
            fail(f"the commit reaches {cell}, which the change does not name")
        groups[group] = groups.get(group, 0) + 1
    missing = set(COMMIT_TARGETS) - set(groups)
    if missing:
        fail(f"the commit reaches no register of {sorted(missing)}")
    notes.append("registers behind the commit: " + ", ".join(f"{group} {count}"
                                                            for group, count in sorted(groups.items())))

    if args.result:
        result = Netlist(args.result, functions)
        _, result_notes = check_plan(cones, result, carriers, enable_net)
        print("\n".join(result_notes))
        print(f"PASS reset_gate_plan: {args.result} builds write_commit and axi_write_now with axi_run")
        return

    gates, rewires, forms, plan_notes, port_path = plan_change(cones, netlist, frontier, enable_gate)
    notes += plan_notes

    # Spares, every form of each gate
    spares = spares_of(netlist, places, used)
    best = None
    ranked_all = []
    for form in itertools.product(*(forms.get(name, [(gates[name][0], gates[name][1])]) for name in gates)):
        trial = {name: (function, inputs, gates[name][2]) for name, (function, inputs) in zip(gates, form)}
        ranked = assign(netlist, places, trial, spares)
        if not ranked:
            continue
        ranked_all.append((ranked[0][0], trial, ranked))
        if best is None or ranked[0][0] < best[0] - 0.01:
            best = (ranked[0][0], trial, ranked)
    if best is None:
        fail("the free spares cannot build the change")
    cost, gates, ranked = best
    _, chosen, wires = ranked[0]

    rows = []
    outputs = {name: f"eco4_{name}" for name in gates}
    for name, (function, inputs, moved) in gates.items():
        spare = chosen[name]
        rows.append({
            "gate": name, "function": function, "spare": spare["name"], "master": spare["master"],
            "cluster": spare["cluster"], "x_um": f"{spare['place'][0]:.3f}", "y_um": f"{spare['place'][1]:.3f}",
            "inputs": " ".join(f"{pin}={net}" for pin, net in
                               pin_map(function, spare, inputs, netlist, places, outputs)),
            "output": outputs[name], "moved_loads": " ".join(f"{cell}/{pin}" for cell, pin in moved),
            "tie_net": spare["tie"], "wire_um": f"{wires[name]:.1f}"})
    for name, (sources, moved) in rewires.items():
        here = places[moved[0][0]]
        net = nearest(netlist, places, sources, here)
        wire = sum(min(distance(places[cell], pin) for pin in pin_places(netlist, places, net)) for cell, _ in moved)
        rows.append({"gate": name, "function": "NET", "spare": "", "master": "", "cluster": "",
                     "x_um": f"{here[0]:.3f}", "y_um": f"{here[1]:.3f}", "inputs": "", "output": net,
                     "moved_loads": " ".join(f"{cell}/{pin}" for cell, pin in moved), "tie_net": "",
                     "wire_um": f"{wire:.1f}"})

    # Nothing new may load the axi_phase output's path
    changed = apply_plan(netlist, rows)
    for net in port_path:
        before = set(netlist.loads.get(net, []))
        gained = set(changed.loads.get(net, [])) - before
        if gained:
            fail(f"the plan loads the axi_phase output path net {net} with {sorted(gained)}")
        lost = before - set(changed.loads.get(net, []))
        if lost:
            notes.append(f"axi_phase output path net {net} loses the load "
                         + ", ".join(f"{cell}/{pin}" for cell, pin in sorted(lost)))

    # The plan against the patched RTL's functions
    checked, check_notes = check_plan(cones, changed, carriers, enable_net)
    notes += check_notes

    # Nets routed again: new outputs, gate inputs, nets that lose or gain a load, tie nets
    touched = set()
    for row in rows:
        touched.add(row["output"])
        touched.update(connection.split("=")[1] for connection in row["inputs"].split())
        if row["tie_net"]:
            touched.add(row["tie_net"])
        for load in row["moved_loads"].split():
            cell, pin = load.rsplit("/", 1)
            touched.add(netlist.cells[cell][1][pin])

    # Fallback: each gate on the best spare of another cluster
    fallbacks = []
    for name in gates:
        for alternative_cost, alternative, alternative_wires in ranked[1:]:
            if alternative[name]["cluster"] != chosen[name]["cluster"] and all(
                    alternative[other]["name"] == chosen[other]["name"] for other in gates if other != name):
                extra = 0 if alternative[name]["tie"] in touched else 1
                fallbacks.append((name, alternative[name], alternative_wires[name], extra))
                break

    with open(args.out, "w", newline="") as handle:
        handle.write(f"# Generated by eco/reset_gate_plan.py from {args.start_name}\n")
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)

    # Report
    logic = [places[cell] for cell, _ in [gate[2][0] for gate in gates.values()]]
    centre = (sum(x for x, _ in logic) / len(logic), sum(y for _, y in logic) / len(logic))
    clusters = {}
    for spare in spares:
        clusters.setdefault(spare["cluster"], []).append(spare)
    with open(args.report, "w") as handle:
        handle.write(f"Gate plan of ECO 4 from {args.start_name}, written by eco/reset_gate_plan.py\n\n")
        for note in notes:
            handle.write(note + "\n")
        handle.write(f"\nFree spares by cluster ({len(spares)}, {len(used)} used by earlier ECOs), "
                     f"distance from the changed gates' centre ({centre[0]:.1f}, {centre[1]:.1f}) um\n")
        for cluster, members in sorted(clusters.items(), key=lambda item: distance(centre, item[1][0]["place"])):
            handle.write(f"  {cluster:18} {distance(centre, members[0]['place']):6.1f} um  "
                         + " ".join(sorted(spare["kind"] for spare in members)) + "\n")
        handle.write("\nForms tried (least wire):\n")
        for form_cost, trial, _ in ranked_all:
            handle.write("  " + ", ".join(f"{name} {trial[name][0]}" for name in trial) + f": {form_cost:.1f}\n")
        handle.write("\nPlan:\n")
        for row in rows:
            handle.write(f"  {row['gate']:14} {row['function']:6} {row['spare'] or '-':28} "
                         f"{row['inputs'] or '-':40} -> {row['output']} takes {row['moved_loads']} "
                         f"({row['wire_um']} um)\n")
        handle.write("\nFallbacks, each gate on the best spare of another cluster:\n")
        for name, spare, wire, extra in fallbacks:
            handle.write(f"  {name:14} {spare['name']:28} {spare['kind']:6} {wire:6.1f} um, "
                         f"{extra} more net{'s' if extra != 1 else ''} routed again\n")
        largest = max((extra for *_, extra in fallbacks), default=0)
        handle.write(f"\n{len(touched)} nets routed again by the plan, at most {len(touched) + largest} with "
                     f"one fallback: {' '.join(sorted(touched))}\n")
        handle.write(f"{len(gates)} spares used, {sum(float(row['wire_um']) for row in rows):.1f} um of wire "
                     f"by star estimate\n")
    print(Path(args.report).read_text())


if __name__ == "__main__":
    main()
