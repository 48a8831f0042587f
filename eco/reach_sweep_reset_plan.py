#!/usr/bin/env python3
"""Gate plan of ECO 5: the reach table's write enable held low while axi_reset is high, on either grade."""

import argparse
import csv
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from axi_reset_write_plan import filler_window, read_fillers, read_sizes, tap_wire  # noqa: E402
from gate_plan import distance, output_path, read_placement  # noqa: E402
from netlist_cones import Netlist, read_functions, truth_vectors  # noqa: E402
from reset_gate_plan import Cones, apply_plan, assign, index, nearest, pin_map, pin_places, spares_of  # noqa: E402

REACH_MEMORY = "u_reach_table.u_reach_memory.u_macro"
REACH_ENABLE_PIN = "wen_in"
GATE_MASTER = "AND2x2_ASAP7_75t_L"
GATE_NAME = "eco5_reach_gate"
GATE_NET = "eco5_reach_enable"
SPARE_NET = "eco5_sweep_held"


def fail(text):
    sys.exit(f"reach_sweep_reset_plan: {text}")


def enable_chain(netlist):
    """The macro's write enable net, back through buffers to the gate that makes it."""
    macro = netlist.cells.get(REACH_MEMORY)
    if macro is None:
        fail(f"no {REACH_MEMORY} in the netlist")
    chain = [macro[1][REACH_ENABLE_PIN]]
    while True:
        cell, _ = netlist.driver[chain[-1]]
        if not netlist.cells[cell][0].startswith(("BUF", "HB")):
            return chain, cell
        chain.append(netlist.cells[cell][1]["A"])


def enable_values(cones, netlists):
    """The enable of each netlist over every value of their joint leaves."""
    enable = {}
    leaves = set()
    for netlist in netlists:
        enable[id(netlist)] = enable_chain(netlist)[0][0]
        found = netlist.leaves(enable[id(netlist)], limit=16, depth=80)
        if found is None:
            fail("the write enable reads more than 16 registers")
        leaves |= found
    if cones.qn("sweep_active") not in leaves:
        fail("the write enable does not read sweep_active")
    leaves.add(cones.qn("axi_reset"))
    vectors = truth_vectors(sorted(leaves))
    return vectors, [netlist.evaluate(enable[id(netlist)], dict(vectors)) for netlist in netlists]


def check_start(cones, netlist):
    """The start's enable must be sweep_active || request, with the request off while sweep_active is low
    for some values, as ECO 4 left it."""
    vectors, (start,) = enable_values(cones, [netlist])
    ones = vectors["__ones__"]
    sweep = ~vectors[cones.qn("sweep_active")] & ones
    if start & sweep != sweep:
        fail("the start's write enable is not high whenever sweep_active is")
    if start & ~sweep & ones in (0, ~sweep & ones):
        fail("the start's write enable takes no AXI request")
    return vectors


def check_change(cones, start, changed):
    """The changed enable must equal the start's with !axi_reset, over every value of its leaves."""
    vectors, (before, after) = enable_values(cones, [start, changed])
    ones = vectors["__ones__"]
    reset = ~vectors[cones.qn("axi_reset")] & ones
    if after != before & ~reset & ones:
        fail("the changed write enable is not the start's with !axi_reset")
    sweep = ~vectors[cones.qn("sweep_active")] & ones
    expected = (sweep | before & ~sweep) & ~reset & ones
    if after != expected:
        fail("the changed write enable is not (sweep_active || request) && !axi_reset")
    return len([key for key in vectors if key != "__ones__"])


def only_enable(netlist, cells, enable):
    """Each changed cell must drive the write enable's chain and nothing else."""
    for cell in cells:
        master, pins = netlist.cells[cell]
        for pin, net in pins.items():
            if pin not in netlist.functions.get(master, {}):
                continue
            stack, seen = [net], set()
            while stack:
                current = stack.pop()
                if current in seen:
                    continue
                seen.add(current)
                for load, load_pin in netlist.loads.get(current, []):
                    if load == REACH_MEMORY and load_pin == REACH_ENABLE_PIN:
                        continue
                    load_master = netlist.cells[load][0]
                    if netlist.is_register(load) or not load_master.startswith(("BUF", "HB")):
                        fail(f"{cell} also reaches {load}/{load_pin}")
                    stack.extend(out for out_pin, out in netlist.cells[load][1].items()
                                 if out_pin in netlist.functions.get(load_master, {}))


def wire_layers(def_file, nets):
    """Metal layers of each net's routed wire in the start."""
    layers = {net: set() for net in nets}
    current = None
    with open(def_file) as handle:
        for line in handle:
            words = line.split()
            if len(words) > 1 and words[0] == "-":
                current = words[1].replace("\\", "") if words[1].replace("\\", "") in layers else None
            elif current:
                layers[current].update(re.findall(r"(?:ROUTED|NEW) M(\d)", line))
            if current and line.rstrip().endswith(";"):
                current = None
    return {net: max((int(layer) for layer in found), default=0) for net, found in layers.items()}


def plan_800(args, netlist, cones, places, notes):
    """One AND2 on filler sites in the enable's buffer chain, on the net whose wire stays lowest, so that
    the upper metal masks keep their shapes."""
    chain, gate = enable_chain(netlist)
    notes.append(f"write enable {REACH_MEMORY}/{REACH_ENABLE_PIN} on {' <- '.join(chain)}, from {gate} "
                 f"({netlist.cells[gate][0]})")
    only_enable(netlist, [gate], chain[0])
    tops = wire_layers(args.def_file, chain)
    notes.append("top metal of each net of the chain in the start: "
                 + ", ".join(f"{net} M{tops[net]}" for net in chain))
    source = min(chain, key=lambda net: (tops[net], chain.index(net)))
    moved = list(netlist.loads[source])
    anchor = places[netlist.driver[source][0]]
    notes.append(f"the gate goes on {source}, taking its loads "
                 + ", ".join(f"{cell}/{pin}" for cell, pin in moved)
                 + "; the macro pin's place is taken as its driver's")

    sizes = read_sizes(args.lef_dir)
    rows_of_fillers = read_fillers(args.def_file, sizes)
    reset_low = cones.nets_equal("axi_reset", inverted=True)
    port_path = set(output_path(netlist, "axi_phase"))
    reset_low = [net for net in reset_low if net not in port_path and net not in args.leave_out]
    if args.leave_out:
        notes.append(f"taps left out: {', '.join(args.leave_out)}")
    reset_net = min(reset_low, key=lambda net: (tap_wire(netlist, places, net, anchor), net))
    points = [anchor, anchor] + pin_places(netlist, places, reset_net)[:1]
    target = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    spot, fillers = filler_window(rows_of_fillers, sizes[args.gate_master][0], target)
    centre = (spot[0] + sizes[args.gate_master][0] / 2, spot[1] + sizes[args.gate_master][1] / 2)
    reset_net = min(reset_low, key=lambda net: (tap_wire(netlist, places, net, centre), net))
    notes.append(f"!axi_reset nets: {', '.join(reset_low)}; nearest the gate {reset_net}")
    notes.append(f"gate {GATE_NAME} ({args.gate_master}) at ({spot[0]:.3f}, {spot[1]:.3f}) on the fillers "
                 f"{' '.join(fillers)}")

    # The change on a copy of the netlist
    changed = Netlist.__new__(Netlist)
    changed.functions = netlist.functions
    changed.cells = {name: (master, dict(pins)) for name, (master, pins) in netlist.cells.items()}
    for cell, pin in moved:
        changed.cells[cell][1][pin] = GATE_NET
    changed.cells[GATE_NAME] = (args.gate_master, {"A": source, "B": reset_net, "Y": GATE_NET})
    if args.gate_master not in netlist.functions or "Y" not in netlist.functions[args.gate_master]:
        fail(f"no function for {args.gate_master}")
    index(changed)

    rows = [{"edit": "add", "cell": GATE_NAME, "master": args.gate_master, "pin": "", "old_net": "",
             "new_net": f"A={source} B={reset_net} Y={GATE_NET}", "x_um": f"{spot[0]:.3f}",
             "y_um": f"{spot[1]:.3f}", "fillers": " ".join(fillers),
             "wire_um": f"{tap_wire(netlist, places, source, centre, leave_out=moved) + tap_wire(netlist, places, reset_net, centre):.1f}"}]
    for cell, pin in moved:
        rows.append({"edit": "move", "cell": cell, "master": netlist.cells[cell][0], "pin": pin,
                     "old_net": source, "new_net": GATE_NET, "x_um": f"{places[cell][0]:.3f}",
                     "y_um": f"{places[cell][1]:.3f}", "fillers": "",
                     "wire_um": f"{distance(centre, anchor if cell == REACH_MEMORY else places[cell]):.1f}"})
    touched = sorted({source, reset_net, GATE_NET})
    return changed, rows, touched, "1 cell added on filler sites"


def plan_900(args, netlist, cones, places, notes):
    """Spares in metal only. The enable gate is an OAI21 whose A1 and A2 both read the request's OR: A2
    moves to axi_reset, and B, which reads !sweep_active, moves to a spare NAND2 of sweep_active and
    !axi_reset."""
    chain, gate = enable_chain(netlist)
    master, pins = netlist.cells[gate]
    notes.append(f"write enable {REACH_MEMORY}/{REACH_ENABLE_PIN} on {' <- '.join(chain)}, from {gate} ({master})")
    if not master.startswith("OAI21") or pins["A1"] != pins["A2"]:
        fail(f"{gate} is {master} with A1 on {pins.get('A1')} and A2 on {pins.get('A2')}; the plan needs "
             f"an OAI21 with both on one net")
    if pins["B"] not in cones.nets_equal("sweep_active", inverted=True):
        fail(f"{gate}/B is on {pins['B']}, which is not !sweep_active")
    only_enable(netlist, [gate], chain[0])

    used = {line.split()[0] for line in Path(args.used_spares).read_text().splitlines()
            if line.strip() and not line.startswith("#")}
    spares = spares_of(netlist, places, used)
    port_path = set(output_path(netlist, "axi_phase"))
    sweep_high = [net for net in cones.nets_equal("sweep_active", inverted=False) if net not in port_path]
    reset_low = [net for net in cones.nets_equal("axi_reset", inverted=True) if net not in port_path]
    reset_high = [net for net in cones.nets_equal("axi_reset", inverted=False) if net not in port_path]
    gates = {"sweep_held": ("NAND2", [sweep_high, reset_low], [(gate, "B")])}
    ranked = assign(netlist, places, gates, spares)
    if not ranked:
        fail("no free spare can build the NAND2")
    cost, chosen, wires = ranked[0]
    spare = chosen["sweep_held"]
    outputs = {"sweep_held": SPARE_NET}
    inputs = pin_map("NAND2", spare, gates["sweep_held"][1], netlist, places, outputs)
    here = places[gate]
    reset_net = nearest(netlist, places, reset_high, here)
    notes.append(f"sweep_active nets {', '.join(sweep_high)}; !axi_reset nets {len(reset_low)}; "
                 f"axi_reset nets {', '.join(reset_high)}, nearest {gate} {reset_net}")
    rows = [{"gate": "sweep_held", "function": "NAND2", "spare": spare["name"], "master": spare["master"],
             "cluster": spare["cluster"], "x_um": f"{spare['place'][0]:.3f}", "y_um": f"{spare['place'][1]:.3f}",
             "inputs": " ".join(f"{pin}={net}" for pin, net in inputs), "output": SPARE_NET,
             "moved_loads": f"{gate}/B", "tie_net": spare["tie"], "wire_um": f"{wires['sweep_held']:.1f}"},
            {"gate": "reset_term", "function": "NET", "spare": "", "master": "", "cluster": "",
             "x_um": f"{here[0]:.3f}", "y_um": f"{here[1]:.3f}", "inputs": "", "output": reset_net,
             "moved_loads": f"{gate}/A2", "tie_net": "",
             "wire_um": f"{min(distance(here, pin) for pin in pin_places(netlist, places, reset_net)):.1f}"}]
    notes.append("free spares that can build the NAND2, least wire first: "
                 + ", ".join(f"{choice['sweep_held']['name']} ({choice['sweep_held']['kind']}, {value:.1f})"
                             for value, choice, _ in ranked[:4]))
    changed = apply_plan(netlist, rows)
    touched = sorted({SPARE_NET, reset_net, pins["A1"], pins["B"], spare["tie"]}
                     | {net for _, net in inputs})
    return changed, rows, touched, "0 cells added, 1 spare connected"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--grade", required=True, choices=("800", "900"))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--liberty-dir", required=True)
    parser.add_argument("--lef-dir", help="cell LEFs, for the 800 MHz top's filler sites")
    parser.add_argument("--used-spares", help="spares that earlier ECOs connected, on the 900 MHz top")
    parser.add_argument("--gate-master", default=GATE_MASTER, help="master of the new gate at 800 MHz")
    parser.add_argument("--leave-out", action="append", default=[], help="a net not to tap at 800 MHz")
    parser.add_argument("--out", help="gate plan table (csv)")
    parser.add_argument("--report")
    parser.add_argument("--start-name", default="the start layout")
    parser.add_argument("--result", help="routed netlist of the ECO, checked against the start instead")
    args = parser.parse_args()

    functions = read_functions(args.liberty_dir)
    netlist = Netlist(args.netlist, functions)
    cones = Cones(netlist)
    check_start(cones, netlist)

    if args.result:
        result = Netlist(args.result, functions)
        count = check_change(cones, netlist, result)
        print(f"PASS reach_sweep_reset_plan: the write enable of {args.result} is the start's with !axi_reset, "
              f"over every value of its {count} leaves")
        return
    if not (args.out and args.report):
        parser.error("--out and --report are needed to write a plan")
    if args.grade == "800" and not args.lef_dir:
        parser.error("--lef-dir is needed at 800 MHz")
    if args.grade == "900" and not args.used_spares:
        parser.error("--used-spares is needed at 900 MHz")

    places = read_placement(args.def_file)
    notes = []
    plan = plan_800 if args.grade == "800" else plan_900
    changed, rows, touched, summary = plan(args, netlist, cones, places, notes)
    count = check_change(cones, netlist, changed)
    notes.append(f"proved over every value of its {count} leaves: the changed write enable is the start's with "
                 f"!axi_reset, that is (sweep_active || request) && !axi_reset")

    with open(args.out, "w", newline="") as handle:
        handle.write(f"# Generated by eco/reach_sweep_reset_plan.py from {args.start_name}\n")
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)
    with open(args.report, "w") as handle:
        handle.write(f"Gate plan of ECO 5 from {args.start_name}, written by eco/reach_sweep_reset_plan.py\n\n")
        for note in notes:
            handle.write(note + "\n")
        total = sum(float(row["wire_um"]) for row in rows)
        handle.write(f"\n{summary}, {len(touched)} nets routed again: {' '.join(touched)}\n"
                     f"{total:.1f} um of wire by star estimate\n")
    print(Path(args.report).read_text())


if __name__ == "__main__":
    main()
