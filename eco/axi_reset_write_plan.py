#!/usr/bin/env python3
"""Gate plan of ECO 4 on the 800 MHz top: AXI writes act only at the commit edge while axi_run is high."""

import argparse
import copy
import csv
import glob
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from gate_plan import output_path, read_placement  # noqa: E402
from netlist_cones import Netlist, read_functions, truth_vectors  # noqa: E402

REGISTERS = {
    "write_execute": "u_axi_slave.write_execute$",
    "axi_phase": "u_clock_reset.divider_enable$",
    "axi_reset": "u_clock_reset.axi_reset$",
    "axi_run": "u_clock_reset.u_axi_run_sync.data_out$",
    "sweep_active": "u_reach_table.sweep_active$",
}
COMMIT_REGISTERS = ("plane_health", "drop_count", "cont_drop_count", "credit_error_count", "req_error_count")
REACH_MACRO = "u_reach_table.u_reach_memory.u_macro"
REACH_ENABLE_PIN = "wen_in"
GATE_MASTER = "AND2x2_ASAP7_75t_L"
GATE_NAME = "eco4_commit_gate"
GATE_NET = "eco4_write_commit"
SAMPLES = 4096


def fail(text):
    sys.exit(f"axi_reset_write_plan: {text}")


class Design:
    def __init__(self, netlist):
        self.netlist = netlist
        self.register = {}
        for key, prefix in REGISTERS.items():
            found = [name for name, (master, pins) in netlist.cells.items()
                     if name.startswith(prefix) and "QN" in pins]
            if len(found) != 1:
                fail(f"register {prefix}* matches {len(found)} cells")
            self.register[key] = found[0]

    def qn(self, key):
        return self.netlist.cells[self.register[key]][1]["QN"]

    def outputs(self, cell):
        master, pins = self.netlist.cells[cell]
        functions = self.netlist.functions.get(master, {})
        return [net for pin, net in pins.items() if pin in functions]

    def endpoints(self, net, stop=()):
        """Register and macro pins that a net reaches through logic, not passing the nets in stop."""
        found = set()
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen or current in stop:
                continue
            seen.add(current)
            for cell, pin in self.netlist.loads.get(current, []):
                if self.netlist.is_register(cell) or self.netlist.cells[cell][0].startswith("fakeregfile"):
                    found.add((cell, pin))
                else:
                    stack.extend(self.outputs(cell))
        return found

    def entry_pins(self, leaf, root):
        """Load pins of the leaf's fanout that lie in the combinational cone of root."""
        cells = set()
        stack = [root]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            source = self.netlist.driver.get(net)
            if source is None or self.netlist.is_register(source[0]):
                continue
            cells.add(source[0])
            master, pins = self.netlist.cells[source[0]]
            for pin in re.findall(r"\b([A-Z][A-Z0-9]*)\b", self.netlist.functions[master][source[1]]):
                stack.append(pins[pin])
        found = []
        stack = [leaf]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for cell, pin in self.netlist.loads.get(net, []):
                if cell not in cells:
                    continue
                master = self.netlist.cells[cell][0]
                if re.match(r"(BUF|HB|INV)", master):
                    stack.extend(self.outputs(cell))
                else:
                    found.append((cell, pin, net))
        return found

    def nets_equal(self, key, inverted=False):
        """Combinational nets equal to one register's value (or its complement)."""
        qn = self.qn(key)
        found = []
        for net, (cell, pin) in self.netlist.driver.items():
            leaves = self.netlist.leaves(net, limit=2)
            if leaves != {qn}:
                continue
            value = self.netlist.evaluate(net, {"__ones__": 3, qn: 0b01})
            if value == (0b01 if inverted else 0b10):
                found.append(net)
        if inverted:
            found.append(qn)
        return found


def random_values(netlist, nets, seed):
    generator = random.Random(seed)
    ones = (1 << SAMPLES) - 1
    values = {"__ones__": ones}
    leaves = set()
    for net in nets:
        found = netlist.leaves(net, limit=4000, depth=60)
        if found is None:
            fail(f"the cone of {net} is too large to simulate")
        leaves |= found
    for leaf in sorted(leaves):
        values[leaf] = generator.getrandbits(SAMPLES)
    return values, ones


def edited(netlist, moves, gate=None):
    """A copy of the netlist with load pins moved to other nets and the new gate added."""
    copy_of = copy.copy(netlist)
    copy_of.cells = dict(netlist.cells)
    copy_of.driver = dict(netlist.driver)
    for cell, pin, _, new in moves:
        master, pins = copy_of.cells[cell]
        copy_of.cells[cell] = (master, {**pins, pin: new})
    if gate:
        name, master, pins, output = gate
        copy_of.cells[name] = (master, pins)
        copy_of.driver[pins[output]] = (name, output)
    return copy_of


def find_commit(design):
    """The nets where write_execute && axi_phase enters the commit logic, and their loads."""
    netlist = design.netlist
    we_qn = design.qn("write_execute")
    phase_qn = design.qn("axi_phase")
    commit = {pin for pin in design.endpoints(we_qn)
              if any(f"u_register_block.{name}[" in pin[0] or f"u_register_block.{name}$" in pin[0]
                     for name in COMMIT_REGISTERS)}
    if not commit:
        fail("write_execute reaches no commit register")

    # Breadth first from write_execute: the first nets that imply
    # write_execute && axi_phase and reach commit registers alone
    cut = []
    frontier = [we_qn]
    seen = set()
    while frontier:
        following = []
        for net in frontier:
            for cell, _ in netlist.loads.get(net, []):
                if netlist.is_register(cell) or netlist.cells[cell][0].startswith("fakeregfile"):
                    continue
                for output in design.outputs(cell):
                    if output in seen:
                        continue
                    seen.add(output)
                    reached = design.endpoints(output)
                    if not reached or not reached <= commit:
                        following.append(output)
                        continue
                    values, ones = random_values(netlist, [output], 1)
                    if we_qn not in values or phase_qn not in values:
                        following.append(output)
                        continue
                    value = netlist.evaluate(output, values)
                    both = ~values[we_qn] & ~values[phase_qn] & ones
                    if value & ~both & ones == 0 and value != 0:
                        cut.append(output)
                    else:
                        following.append(output)
        frontier = following
    if not cut:
        fail("no net carries write_execute && axi_phase into the commit registers alone")
    leaked = {pin for pin in design.endpoints(we_qn, stop=set(cut)) if pin in commit}
    if leaked:
        fail(f"write_execute reaches {len(leaked)} commit register pins past the cut, first {sorted(leaked)[0]}")
    groups = sorted({re.sub(r"\[\d+\].*|\$.*", "", cell).split(".")[-1] for cell, _ in commit})
    return cut, commit, groups


def find_reach(design):
    """The reach table's write enable: its gate, its reset pin and the pin where axi_phase enters."""
    netlist = design.netlist
    macro = netlist.cells.get(REACH_MACRO)
    if macro is None:
        fail(f"no {REACH_MACRO} in the netlist")
    enable = macro[1][REACH_ENABLE_PIN]
    chain = [enable]
    net = enable
    while True:
        cell, pin = netlist.driver[net]
        master, pins = netlist.cells[cell]
        if not master.startswith("BUF"):
            break
        net = pins["A"]
        chain.append(net)
    phase_qn, reset_qn, sweep_qn = design.qn("axi_phase"), design.qn("axi_reset"), design.qn("sweep_active")
    phase_pins = design.entry_pins(phase_qn, enable)
    reset_pins = design.entry_pins(reset_qn, enable)
    if len(phase_pins) != 1 or len(reset_pins) != 1:
        fail(f"axi_phase enters the reach enable at {len(phase_pins)} pins and axi_reset at {len(reset_pins)}")
    phase_pin, reset_pin = phase_pins[0], reset_pins[0]
    if phase_pin[2] not in design.nets_equal("axi_phase"):
        fail(f"{phase_pin[0]}/{phase_pin[1]} is on {phase_pin[2]}, which is not axi_phase")
    if reset_pin[2] not in design.nets_equal("axi_reset", inverted=True):
        fail(f"{reset_pin[0]}/{reset_pin[1]} is on {reset_pin[2]}, which is not !axi_reset")

    # The enable must be sweep_active || (!axi_reset && !axi_phase && request)
    values, ones = random_values(netlist, [enable], 3)
    for key in (phase_qn, reset_qn, sweep_qn):
        if key not in values:
            fail(f"the reach enable does not read {key}")
    value = netlist.evaluate(enable, values)
    sweep = ~values[sweep_qn] & ones
    idle = ~sweep & ones
    phase = ~values[phase_qn] & ones
    reset = ~values[reset_qn] & ones
    if value & sweep != sweep or value & idle & (phase | reset):
        fail("the reach enable is not sweep_active || (!axi_reset && !axi_phase && request)")
    return enable, chain, phase_pin, reset_pin


def read_sizes(lef_dir):
    sizes = {}
    for name in glob.glob(f"{lef_dir}/asap7sc7p5t_28_*_1x_*.lef"):
        text = Path(name).read_text()
        for match in re.finditer(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
            sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    if not sizes:
        fail(f"no cell sizes in {lef_dir}")
    return sizes


def read_fillers(def_file, sizes):
    text = Path(def_file).read_text()
    start = text.find("\nCOMPONENTS")
    section = text[start:text.find("END COMPONENTS", start)]
    rows = {}
    for match in re.finditer(r"- (\S+) (FILLER\S*)\s[^;]*?\+ PLACED \( (-?\d+) (-?\d+) \) (\w+)", section):
        name, master = match.group(1).replace("\\", ""), match.group(2)
        x, y = int(match.group(3)), int(match.group(4))
        width = round(sizes[master][0] * 1000)
        rows.setdefault(y, []).append((x, x + width, name))
    for fillers in rows.values():
        fillers.sort()
    return rows


def filler_window(rows, width_um, target, reach_um=20.0):
    """Fillers that exactly cover a cell of this width, nearest to the target point."""
    width = round(width_um * 1000)
    target_x, target_y = round(target[0] * 1000), round(target[1] * 1000)
    reach = reach_um * 1000
    best = None
    for y, fillers in rows.items():
        if abs(y - target_y) > reach:
            continue
        for first in range(len(fillers)):
            x1 = fillers[first][0]
            if abs(x1 - target_x) > reach:
                continue
            end = x1
            taken = []
            for x_start, x_end, name in fillers[first:]:
                if x_start != end:
                    break
                taken.append(name)
                end = x_end
                if end - x1 >= width:
                    break
            if end - x1 != width:
                continue
            distance = abs(x1 + width / 2 - target_x) + abs(y - target_y)
            if best is None or distance < best[0]:
                best = (distance, x1, y, taken)
    if best is None:
        fail(f"no filler run of exactly {width_um} um within {reach_um} um of {target}")
    _, x, y, taken = best
    return (x / 1000, y / 1000), taken


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def net_pins(netlist, places, net, leave_out=()):
    pins = []
    source = netlist.driver.get(net)
    if source and source[0] in places:
        pins.append(places[source[0]])
    pins += [places[cell] for cell, pin in netlist.loads.get(net, [])
             if cell in places and (cell, pin) not in leave_out]
    return pins


def tap_wire(netlist, places, net, here, leave_out=()):
    pins = net_pins(netlist, places, net, leave_out)
    if not pins:
        fail(f"net {net} has no placed pin")
    return min(distance(here, pin) for pin in pins)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--liberty-dir", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--out", required=True, help="gate plan table (csv)")
    parser.add_argument("--report", required=True)
    parser.add_argument("--start-name", default="the start layout")
    parser.add_argument("--gate-master", default=GATE_MASTER, help="master of the commit gate")
    args = parser.parse_args()
    gate_master = args.gate_master

    functions = read_functions(args.liberty_dir)
    netlist = Netlist(args.netlist, functions)
    places = read_placement(args.def_file)
    sizes = read_sizes(args.lef_dir)
    filler_rows = read_fillers(args.def_file, sizes)
    design = Design(netlist)
    notes = []

    # Taps
    run_nets = [net for net in design.nets_equal("axi_run") if net != design.qn("axi_run")]
    phase_low_nets = design.nets_equal("axi_phase", inverted=True)
    port_path = output_path(netlist, "axi_phase")
    phase_low_nets = [net for net in phase_low_nets if net not in port_path]
    if not run_nets:
        fail("no net carries axi_run")
    if not phase_low_nets:
        fail("no net off the axi_phase output path carries !axi_phase")
    notes.append(f"axi_run flop {design.register['axi_run']}, QN {design.qn('axi_run')} (!axi_run); "
                 f"axi_run on {', '.join(run_nets)}")
    notes.append(f"axi_phase flop {design.register['axi_phase']}, QN {design.qn('axi_phase')}; "
                 f"axi_phase on {', '.join(design.nets_equal('axi_phase'))}; "
                 f"!axi_phase off the output path on {', '.join(phase_low_nets)}")
    notes.append(f"axi_phase output path {' <- '.join(port_path)}: none of it is tapped")

    # Commit
    cut, commit, groups = find_commit(design)
    if len(cut) != 1:
        fail(f"the commit enters at {len(cut)} nets ({', '.join(cut)}); the plan gates one")
    commit_net = cut[0]
    commit_driver, _ = netlist.driver[commit_net]
    notes.append(f"commit: {commit_net} from {commit_driver} ({netlist.cells[commit_driver][0]}) implies "
                 f"write_execute && axi_phase and reaches {len(commit)} register pins of "
                 f"{', '.join(groups)} alone; write_execute reaches none of them past it")

    # Two ways to add axi_run with one AND2: behind the commit net, taking
    # its loads, or on the write_execute input of the commit net's gate
    we_pins = design.entry_pins(design.qn("write_execute"), commit_net)
    options = []
    loads = [(cell, pin) for cell, pin in netlist.loads[commit_net]]
    options.append(("behind", commit_net, loads))
    if len(we_pins) == 1 and we_pins[0][0] == commit_driver:
        cell, pin, net = we_pins[0]
        options.append(("ahead", net, [(cell, pin)]))
    best = None
    for form, source, moved in options:
        run_net = min(run_nets, key=lambda net: min(distance(point, places[commit_driver])
                                                    for point in net_pins(netlist, places, net)))
        points = net_pins(netlist, places, source, leave_out=moved)[:1] \
            + [places[cell] for cell, _ in moved] + net_pins(netlist, places, run_net)[:1]
        target = (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))
        spot, fillers = filler_window(filler_rows, sizes[gate_master][0], target)
        centre = (spot[0] + sizes[gate_master][0] / 2, spot[1] + sizes[gate_master][1] / 2)
        wire = tap_wire(netlist, places, source, centre, leave_out=moved) \
            + tap_wire(netlist, places, run_net, centre) \
            + sum(distance(centre, places[cell]) for cell, _ in moved)
        notes.append(f"  {form} {source}: {len(moved)} loads move, gate at ({spot[0]:.3f}, {spot[1]:.3f}), "
                     f"{wire:.1f} um by star estimate")
        if best is None or wire < best[0] - 0.01:
            best = (wire, form, source, moved, run_net, spot, fillers, centre)
    wire, form, source, moved, run_net, spot, fillers, centre = best
    notes.append(f"commit gate {form} {source}, on the fillers {' '.join(fillers)}")

    # Reach write enable
    enable, chain, phase_pin, reset_pin = find_reach(design)
    enable_gate = netlist.driver[chain[-1]][0]
    notes.append(f"reach enable: {REACH_MACRO}/{REACH_ENABLE_PIN} on {' <- '.join(chain)}, "
                 f"from {enable_gate} ({netlist.cells[enable_gate][0]})")
    notes.append(f"  axi_phase enters at {phase_pin[0]}/{phase_pin[1]} ({phase_pin[2]}), "
                 f"!axi_reset at {reset_pin[0]}/{reset_pin[1]} ({reset_pin[2]})")
    phase_low = min(phase_low_nets, key=lambda net: (tap_wire(netlist, places, net, places[phase_pin[0]]), net))
    reach_run = min(run_nets, key=lambda net: (tap_wire(netlist, places, net, places[reset_pin[0]]), net))

    # Edits
    edits = [(cell, pin, source, GATE_NET) for cell, pin in moved]
    edits.append((phase_pin[0], phase_pin[1], phase_pin[2], phase_low))
    edits.append((reset_pin[0], reset_pin[1], reset_pin[2], reach_run))
    gate_pins = {"A": source, "B": run_net, "Y": GATE_NET}
    gate = (GATE_NAME, gate_master, gate_pins, "Y")
    if gate_master not in functions or "Y" not in functions[gate_master]:
        fail(f"no function for {gate_master}")

    # Proof, exhaustive over the cones of the commit net and the reach
    # enable: the commit net is release 1.2's with write_execute replaced by
    # write_execute && axi_run, and the enable is sweep_active || (request &&
    # axi_phase && axi_run). Nothing else from write_execute reaches the
    # commit registers, so their next states follow.
    after = edited(netlist, edits, gate)
    we_qn, run_qn = design.qn("write_execute"), design.qn("axi_run")
    phase_qn, reset_qn = design.qn("axi_phase"), design.qn("axi_reset")
    sweep_qn = design.qn("sweep_active")
    new_commit = GATE_NET if form == "behind" else commit_net
    leaves = sorted(netlist.leaves(commit_net, limit=16) | after.leaves(new_commit, limit=16))
    vectors = truth_vectors(leaves)
    ones = vectors["__ones__"]
    gated = dict(vectors)
    gated[we_qn] = ~(~vectors[we_qn] & ~vectors[run_qn]) & ones
    if after.evaluate(new_commit, dict(vectors)) != netlist.evaluate(commit_net, gated):
        fail(f"the commit net {new_commit} differs from write_execute && axi_run in the released logic")
    leaves = sorted(netlist.leaves(enable, limit=16) | after.leaves(enable, limit=16))
    vectors = truth_vectors(leaves)
    ones = vectors["__ones__"]
    request = netlist.evaluate(enable, {**vectors, phase_qn: ones, reset_qn: ones, sweep_qn: ones})
    expected = (~vectors[sweep_qn] | request & ~vectors[phase_qn] & ~vectors[run_qn]) & ones
    if request == 0 or after.evaluate(enable, dict(vectors)) != expected:
        fail("the edited reach enable is not sweep_active || (request && axi_phase && axi_run)")
    notes.append(f"proved over every input of their cones: {new_commit} is release 1.2's commit net with "
                 f"write_execute && axi_run, and the reach enable is sweep_active || "
                 f"(request && axi_phase && axi_run)")

    # The same at every commit register input, by random simulation
    checked = 0
    for cell, pin in sorted(commit):
        net = netlist.cells[cell][1][pin]
        values, ones = random_values(netlist, [net], 5)
        values.setdefault(run_qn, random.Random(6).getrandbits(SAMPLES))
        gated = dict(values)
        gated[we_qn] = ~(~values[we_qn] & ~values[run_qn]) & ones
        if after.evaluate(net, dict(values)) != netlist.evaluate(net, gated):
            fail(f"{cell}/{pin} differs from write_execute && axi_run in the released logic")
        checked += 1
    notes.append(f"simulated with {SAMPLES} random vectors: {checked} commit register inputs equal release 1.2's "
                 f"with write_execute && axi_run")

    # Nets to route again
    touched = sorted({source, GATE_NET, run_net, reach_run, phase_pin[2], phase_low, reset_pin[2]})
    tapped_path = set(touched) & set(port_path)
    if tapped_path:
        fail(f"the plan touches the axi_phase output path: {sorted(tapped_path)}")

    rows = [{
        "edit": "add", "cell": GATE_NAME, "master": gate_master, "pin": "",
        "old_net": "", "new_net": " ".join(f"{pin}={net}" for pin, net in gate_pins.items()),
        "x_um": f"{spot[0]:.3f}", "y_um": f"{spot[1]:.3f}", "fillers": " ".join(fillers),
        "wire_um": f"{tap_wire(netlist, places, source, centre, leave_out=moved) + tap_wire(netlist, places, run_net, centre):.1f}",
    }]
    for cell, pin, old, new in edits:
        if new == GATE_NET:
            length = distance(centre, places[cell])
        else:
            length = tap_wire(netlist, places, new, places[cell])
        rows.append({"edit": "move", "cell": cell, "master": netlist.cells[cell][0], "pin": pin,
                     "old_net": old, "new_net": new, "x_um": f"{places[cell][0]:.3f}",
                     "y_um": f"{places[cell][1]:.3f}", "fillers": "", "wire_um": f"{length:.1f}"})
    with open(args.out, "w", newline="") as handle:
        handle.write(f"# Generated by eco/axi_reset_write_plan.py from {args.start_name}\n")
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)

    total = sum(float(row["wire_um"]) for row in rows)
    with open(args.report, "w") as handle:
        handle.write(f"Gate plan of ECO 4 from {args.start_name}, written by eco/axi_reset_write_plan.py\n\n")
        for note in notes:
            handle.write(note + "\n")
        handle.write(f"\n1 cell added, {len(edits)} load pins moved, {len(touched)} nets routed again: "
                     f"{' '.join(touched)}\n{total:.1f} um of wire by star estimate\n")
    print(Path(args.report).read_text())


if __name__ == "__main__":
    main()
