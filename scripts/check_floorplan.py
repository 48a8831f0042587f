#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import fnmatch
import math
import os
import re
import subprocess
import sys
from pathlib import Path

# Targets of the specification
TOP_LAYER = {"plane_slice": "M6", "voqd": "M7"}
UTILIZATION_TOLERANCE = 4.0
ASPECT_TOLERANCE = 0.03
CHANNEL_LIMIT = 12.0
SCAN_CHAINS = 4
EDGE_SLACK = 0.1

ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX",
                "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
SETTINGS = [
    "aspect_ratio", "target_utilization", "core_margin_x", "core_margin_y",
    "max_routing_layer", "scan_keep_patterns", "macro_lefs", "cell_lefs",
    "lookup_pins", "plane_pins", "clock_pins", "west_pins", "plane_groups",
    "sram_master", "sram_roles", "sram_orientations", "partition_master",
    "partition_places", "table_masters", "table_roles", "table_orientations",
    "keepout_size", "keepout_clearance", "keepout_top_layer",
    "spare_cells", "spare_groups", "spare_cluster_size", "spare_reach", "utilization_ceiling",
]


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail=""):
        if ok:
            self.passed += 1
            print(f"PASS {name}" + (f": {detail}" if detail else ""))
        else:
            self.failed += 1
            print(f"FAIL {name}: {detail}")


def read_settings(flow, block, block_dir):
    """Source the block's setup in tclsh and return each setting as a list."""
    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    script = "\n".join([
        f"set flow_dir {{{flow}}}",
        f"set platform_dir {{{platform}}}",
        f"set block_dir {{{block_dir}}}",
        "set corner SS",
        "set macro_lefs {}",
        "set scan_keep_patterns {}",
        f"set cell_lefs [glob {{{platform}/lef/asap7sc7p5t_28_*_1x_220121a.lef}}]",
        f"source {{{flow}/{block}/setup.tcl}}",
        f"foreach name {{{' '.join(SETTINGS)}}} {{",
        "  if {[info exists $name]} {",
        "    puts \"$name [llength [set $name]]\"",
        "    foreach item [set $name] {puts $item}",
        "  }",
        "}",
    ])
    result = subprocess.run(["tclsh"], input=script, text=True, capture_output=True, check=False)
    if result.returncode != 0:
        raise RuntimeError(f"settings of {block}: {result.stderr.strip()}")
    lines = result.stdout.splitlines()
    settings = {}
    while lines:
        name, count = lines.pop(0).split()
        settings[name] = [lines.pop(0) for _ in range(int(count))]
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_lef_pins(paths, masters, direction="OUTPUT"):
    """Pins of the given masters in one direction."""
    found = {master: set() for master in masters}
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1] if words[1] in found else None
            elif macro and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[:2] == ["DIRECTION", direction]:
                found[macro].add(pin)
    return found


def def_statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in
           re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design = {"units": units, "die": die, "components": {}, "pins": {},
              "blockages": [], "nets": {}}

    for statement in def_statements(text, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", statement)
        component = {"master": words[2], "status": None, "x": 0.0, "y": 0.0, "orient": None}
        if place:
            component.update(status=place.group(1), x=float(place.group(2)) / units,
                             y=float(place.group(3)) / units, orient=place.group(4))
        design["components"][unescape(words[1])] = component

    for statement in def_statements(text, "PINS"):
        name = unescape(statement.split()[1])
        if "+ SPECIAL" in statement:
            continue
        layer = re.search(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (\S+) (\S+) \)", statement)
        design["pins"][name] = {
            "layer": layer.group(1) if layer else None,
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
        }

    for statement in def_statements(text, "BLOCKAGES"):
        kind = re.search(r"- (LAYER (\S+)|PLACEMENT)", statement)
        for rect in re.findall(r"RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", statement):
            box = [float(v) / units for v in rect]
            design["blockages"].append((kind.group(2) or "PLACEMENT", box))

    for statement in def_statements(text, "NETS"):
        name = unescape(statement.split()[1])
        body = statement.split("+", 1)
        connections = [(unescape(a), unescape(b)) for a, b in
                       re.findall(r"\( (\S+) (\S+) \)", body[0])]
        wires = []
        if len(body) > 1:
            for layer, points in re.findall(r"(?:ROUTED|NEW) (\S+)((?: \( [^)]* \))+)", body[1]):
                coords = re.findall(r"\( (\S+) (\S+)", points)
                wires.append((layer, coords))
        design["nets"][name] = {"connections": connections, "wires": wires}
    return design


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer or "")
    return int(match.group(1)) if match else 0


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def pin_edge(pin, die):
    if pin["x"] is None:
        return "unplaced"
    if pin["x"] <= die[0] + EDGE_SLACK:
        return "west"
    if pin["x"] >= die[2] - EDGE_SLACK:
        return "east"
    if pin["y"] <= die[1] + EDGE_SLACK:
        return "south"
    if pin["y"] >= die[3] - EDGE_SLACK:
        return "north"
    return "inside"


def check_pin_group(report, design, label, patterns, edge, bound=None):
    names = [n for n in design["pins"] if matches(n, patterns)]
    wrong = [n for n in names if pin_edge(design["pins"][n], design["die"]) != edge
             or (bound and not bound(design["pins"][n]))]
    report.check(f"pins {label}", names and not wrong,
                 f"{len(names)} on the {edge} edge" if not wrong else
                 f"{len(wrong)} of {len(names)} misplaced, such as {wrong[:3]}")
    return names


def check_outline(report, design, settings, block):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = width / height
    target = float(settings["aspect_ratio"][0])
    report.check("outline aspect", abs(aspect / target - 1) <= ASPECT_TOLERANCE,
                 f"{width:.3f} x {height:.3f} um, {aspect:.3f}:1 against {target}:1")
    top = settings["max_routing_layer"][0]
    report.check("routing layers", top == TOP_LAYER[block],
                 f"settings route up to {top}, the specification's top layer is {TOP_LAYER[block]}")
    high_pins = [n for n, p in design["pins"].items()
                 if layer_number(p["layer"]) > layer_number(TOP_LAYER[block])]
    high_wires = [n for n, net in design["nets"].items()
                  if any(layer_number(w[0]) > layer_number(TOP_LAYER[block]) for w in net["wires"])]
    report.check("signal layers", not high_pins and not high_wires,
                 f"{len(high_pins)} pins and {len(high_wires)} nets above {TOP_LAYER[block]}")


def utilization(design, sizes, settings):
    die = design["die"]
    margin_x = float(settings["core_margin_x"][0])
    margin_y = float(settings["core_margin_y"][0])
    core = (die[2] - die[0] - 2 * margin_x) * (die[3] - die[1] - 2 * margin_y)
    area = 0.0
    missing = set()
    for component in design["components"].values():
        master = component["master"]
        if master.startswith(("FILLER", "DECAP")):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        area += sizes[master][0] * sizes[master][1]
    if missing:
        raise RuntimeError(f"no LEF size for {sorted(missing)[:5]}")
    return 100 * area / core


def check_orientations(report, design, label, settings, prefix):
    patterns = dict(zip(settings[f"{prefix}_roles"][0::2], settings[f"{prefix}_roles"][1::2]))
    planned = dict(zip(settings[f"{prefix}_orientations"][0::2],
                       settings[f"{prefix}_orientations"][1::2]))
    masters = settings.get(f"{prefix}_masters") or settings.get(f"{prefix}_master")
    for role, orient in planned.items():
        found = [(n, c) for n, c in design["components"].items()
                 if c["master"] in masters and fnmatch.fnmatchcase(n, patterns[role])]
        if len(found) != 1:
            report.check(f"{label} {role}", False, f"{len(found)} instances match {patterns[role]}")
            continue
        name, component = found[0]
        actual = ORIENTATIONS.get(component["orient"], component["orient"])
        report.check(f"{label} {role}",
                     actual == orient and component["status"] in ("FIXED", "FIRM", "PLACED"),
                     f"{name} placed {actual}, planned {orient}")


def flops(design, keep_patterns):
    scan = [n for n, c in design["components"].items() if c["master"].startswith("SDF")]
    plain = [n for n, c in design["components"].items()
             if re.match(r"(DFF|ASYNC_DFF)", c["master"])]
    kept = [n for n in plain if matches(n, keep_patterns)]
    return scan, [n for n in plain if n not in kept], kept


PASS_THROUGH = {"A": "Y", "D": "Q"}


def trace_chains(design):
    """Follow each scan input port to its scan output, through SI pins and
    partitions, and through buffers, inverters and lockup latches between them."""
    nets_of = {}
    for net_name, net in design["nets"].items():
        for connection in net["connections"]:
            nets_of[connection] = net_name
    masters = {n: c["master"] for n, c in design["components"].items()}

    def passes(master, pin):
        if re.match(r"(BUF|HB|INV)", master):
            return pin == "A"
        return master.startswith("DLL") and pin == "D"

    def next_stops(net):
        """Scan inputs, partition scan inputs and scan output ports that the
        net reaches through pass-through cells alone."""
        stops = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen or current not in design["nets"]:
                continue
            seen.add(current)
            for instance, pin in design["nets"][current]["connections"]:
                master = masters.get(instance, "")
                if instance == "PIN" and pin.startswith("scan_out"):
                    stops.append(("port", pin))
                elif pin == "SI" and master.startswith("SDF"):
                    stops.append(("flop", instance))
                elif pin.startswith("scan_in[") and instance in masters:
                    stops.append(("partition", instance, pin))
                elif passes(master, pin):
                    pending.append(nets_of.get((instance, PASS_THROUGH[pin])))
        return stops

    chains = {}
    for port in sorted(p for p in design["pins"] if p.startswith("scan_in")):
        net = nets_of.get(("PIN", port))
        length = 0
        members = []
        through = None
        end = None
        visited = set()
        while net and net not in visited:
            visited.add(net)
            stops = next_stops(net)
            if len(stops) != 1:
                break
            stop = stops[0]
            if stop[0] == "port":
                end = stop[1]
                break
            if stop[0] == "flop":
                length += 1
                members.append(stop[1])
                net = nets_of.get((stop[1], "QN"))
            else:
                through = stop[1]
                net = nets_of.get((stop[1], stop[2].replace("scan_in", "scan_out")))
        chains[port] = {"length": length, "end": end, "through": through, "flops": members}
    return chains


def check_scan(report, design, settings):
    keep = settings.get("scan_keep_patterns", [])
    scan, plain, kept = flops(design, keep)
    si_pins = [c for net in design["nets"].values() for c in net["connections"] if c[1] == "SI"]
    if not si_pins:
        report.check("scan flops", scan and not plain,
                     f"{len(scan)} scan flops, {len(plain)} plain flops, {len(kept)} synchronizer flops"
                     + (f", such as {plain[:3]}" if plain else ""))
        print("NOTE scan chains are not stitched yet")
        return
    chains = trace_chains(design)
    own = {p: c for p, c in chains.items() if c["through"] is None}
    stitched = sum(c["length"] for c in own.values())
    report.check("scan chains", len(own) == SCAN_CHAINS and not plain and stitched == len(scan),
                 f"{len(own)} chains of the block's own, planned {SCAN_CHAINS}, holding "
                 f"{stitched} of {len(scan)} scan flops"
                 + (f", {len(plain)} plain flops" if plain else ""))
    lengths = [c["length"] for c in own.values()]
    report.check("scan balance", lengths and max(lengths) - min(lengths) <= 1,
                 "lengths " + ", ".join(str(n) for n in lengths))
    wrong = [p for p, c in chains.items() if c["end"] != p.replace("scan_in", "scan_out")]
    report.check("scan ends", chains and not wrong,
                 f"{len(chains)} chains each end on their own scan output"
                 + (f", {len(chains) - len(own)} of them through partitions" if len(own) < len(chains) else "")
                 if not wrong else
                 f"{len(wrong)} do not, such as {[(p, chains[p]['end']) for p in wrong[:3]]}")
    return chains


SPARE_NAME = re.compile(r"spare_(.+)_(\d+)_(\d+|tie)$")


def read_used_spares(path):
    """Instance names of the spares an ECO has taken, the first word of each line."""
    names = []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words and not words[0].startswith("#"):
            names.append(words[0])
    return names


def spare_shares(plan, groups, members, cluster_size):
    """Spares each group should hold: a cluster each, the other clusters by
    the groups' cell counts with the largest remainders first, and the spares
    dealt to the clusters in turn."""
    total = sum(count for _, count in plan)
    clusters = math.ceil(total / cluster_size)
    free = clusters - len(groups)
    exact = {group: free * len(members[group]) / sum(len(m) for m in members.values())
             for group, _ in groups}
    counts = {group: 1 + int(exact[group]) for group, _ in groups}
    for group in sorted(exact, key=lambda g: exact[g] - int(exact[g]), reverse=True):
        if sum(counts.values()) >= clusters:
            break
        counts[group] += 1
    first = 0
    shares = {}
    for group, _ in groups:
        own = range(first, first + counts[group])
        shares[group] = sum(1 for index in range(total) if index % clusters in own)
        first += counts[group]
    return shares


def check_spares(report, design, settings, sizes, chains, used_names=None):
    """Count, ties, chains and spread of the spare cells of a grade, and the
    use of the spares an ECO lists."""
    if "spare_cells" not in settings:
        if used_names is not None:
            report.check("spare use", False, "the settings plan no spares")
        return
    plan = [(master, int(count)) for master, count in
            zip(settings["spare_cells"][0::2], settings["spare_cells"][1::2])]
    groups = list(zip(settings["spare_groups"][0::2], settings["spare_groups"][1::2]))
    macros = set(read_lef_sizes(settings["macro_lefs"]))

    spares = {}
    ties = {}
    for name, component in design["components"].items():
        match = SPARE_NAME.fullmatch(name)
        if not match:
            continue
        if match.group(3) == "tie":
            ties[name] = component
        else:
            spares[name] = dict(component, group=match.group(1))

    # Listed spares
    use_faults = []
    used = set()
    for name in used_names or []:
        if name in used:
            use_faults.append(f"{name} is listed twice")
        elif name in spares:
            used.add(name)
        elif name in design["components"]:
            use_faults.append(f"{name} is not a spare")
        else:
            use_faults.append(f"{name} is not in the DEF")

    # Count by kind. Placement may resize a spare flop, so flops count
    # together; a combinational spare is dont_touch and keeps its master.
    def kind(master):
        return "SDF" if master.startswith("SDF") else master
    found = {}
    for spare in spares.values():
        found[kind(spare["master"])] = found.get(kind(spare["master"]), 0) + 1
    wanted = {}
    for master, count in plan:
        wanted[kind(master)] = wanted.get(kind(master), 0) + count
    if used_names is None:
        short = [f"{k} {found.get(k, 0)} of {n}" for k, n in wanted.items() if found.get(k, 0) < n]
        report.check("spare count", not short,
                     f"{len(spares)} spares of {sum(wanted.values())} planned, " +
                     ", ".join(f"{k.split('_')[0]} {found.get(k, 0)}" for k in wanted)
                     if not short else "short of the plan: " + ", ".join(short))
    else:
        taken = {k: 0 for k in wanted}
        for name in used:
            taken[kind(spares[name]["master"])] = taken.get(kind(spares[name]["master"]), 0) + 1
        tied = {k: found.get(k, 0) - taken[k] for k in wanted}
        short = [f"{k.split('_')[0]} {tied[k]} tied of the {n - taken[k]} left after {taken[k]} used"
                 for k, n in wanted.items() if tied[k] < n - taken[k]]
        report.check("spare count", not short,
                     f"{len(spares)} spares of {sum(wanted.values())} planned, {len(used)} of them "
                     f"used by the ECO, {len(spares) - len(used)} still tied: " +
                     ", ".join(f"{k.split('_')[0]} {found.get(k, 0)} ({taken[k]} used, {tied[k]} tied)"
                               for k in wanted)
                     if not short else "short of the plan: " + ", ".join(short))

    # Ties and open outputs, and the flops' clock and scan enable
    flops = [n for n, s in spares.items() if s["master"].startswith("SDF")]
    masters = {c["master"] for c in spares.values()}
    outputs = read_lef_pins(settings["cell_lefs"], masters)
    pins = {}
    for net_name, net in design["nets"].items():
        for instance, pin in net["connections"]:
            if instance in spares:
                pins[(instance, pin)] = net_name
    tie_nets = {n for n, net in design["nets"].items()
                if any(i in ties for i, _ in net["connections"])}
    clock = settings["clock_pins"][0] if settings.get("clock_pins") else "clk"
    masters_of = {n: c["master"] for n, c in design["components"].items()}
    nets_of = {c: n for n, net in design["nets"].items() for c in net["connections"]}

    def source_port(net):
        """The port behind a net, through the buffers and inverter pairs of
        repair and the tree."""
        inverted = False
        for _ in range(64):
            connections = design["nets"].get(net, {}).get("connections", [])
            ports = [pin for instance, pin in connections if instance == "PIN"]
            if ports:
                return None if inverted else ports[0]
            drivers = [i for i, pin in connections
                       if pin == "Y" and re.match(r"(BUF|HB|INV)", masters_of.get(i, ""))]
            if len(drivers) != 1:
                return None
            inverted ^= masters_of[drivers[0]].startswith("INV")
            net = nets_of.get((drivers[0], "A"))
        return None
    faults = []
    for (instance, pin), net in pins.items():
        master = spares[instance]["master"]
        if pin in outputs[master]:
            if not master.startswith("SDF") and instance not in used:
                faults.append(f"{instance}/{pin} drives {net}")
        elif master.startswith("SDF") and pin in ("SI", "SE", "CLK"):
            port = {"SE": "scan_en", "CLK": clock}.get(pin)
            if port and source_port(net) != port:
                faults.append(f"{instance}/{pin} on {net}, not from {port}")
        elif instance in used:
            if net in tie_nets:
                use_faults.append(f"{instance}/{pin} still on the tie net {net}")
        elif net not in tie_nets:
            faults.append(f"{instance}/{pin} on {net}, no tie")
    untied = [n for n in spares if n not in used
              and not any(i == n and net in tie_nets for (i, _), net in pins.items())]
    faults += [f"{n} has no tied input" for n in untied]
    report.check("spare ties", not faults,
                 f"inputs of {len(spares) - len(used)} {'unused ' if used_names is not None else ''}"
                 f"spares on {len(ties)} tie cells, outputs open, "
                 f"{len(flops)} flops on {clock} and scan_en"
                 if not faults else f"{len(faults)} faults, such as {faults[:3]}")

    # Spares taken by the ECO
    if used_names is not None:
        inputs = read_lef_pins(settings["cell_lefs"], masters, "INPUT")
        for name in sorted(used):
            master = spares[name]["master"]
            use_faults += [f"{name}/{pin} is open" for pin in sorted(inputs[master])
                           if (name, pin) not in pins]
            if master.startswith("SDF"):
                continue
            for pin in sorted(outputs[master]):
                net = pins.get((name, pin))
                if not net or len(design["nets"][net]["connections"]) < 2:
                    use_faults.append(f"{name}/{pin} drives no load")
        taken_flops = sum(1 for n in used if n in flops)
        report.check("spare use", not use_faults,
                     f"{len(used)} spares used by the ECO with their inputs off the ties, "
                     f"{len(used) - taken_flops} gates driving logic, {taken_flops} flops "
                     "taking D from logic"
                     if not use_faults else f"{len(use_faults)} faults, such as {use_faults[:3]}")

    # Flops on the chains
    chained = set()
    for chain in (chains or {}).values():
        chained.update(chain["flops"])
    loose = [n for n in flops if n not in chained]
    report.check("spare flops", flops and len(flops) % SCAN_CHAINS == 0 and not loose,
                 f"{len(flops)} spare flops, a multiple of {SCAN_CHAINS}, "
                 + (f"{len(loose)} off the chains, such as {loose[:3]}" if loose else "every one on a chain"))

    # Spread over the groups, each spare near its group's cells
    members = {group: [] for group, _ in groups}
    for name, component in design["components"].items():
        if component["master"] in macros or not component["status"]:
            continue
        for group, pattern in groups:
            if fnmatch.fnmatchcase(name, pattern):
                members[group].append((component["x"], component["y"]))
                break
    empty = [group for group, cells in members.items() if not cells]
    if empty:
        report.check("spare spread", False, f"no cells in the groups {empty}")
        return
    shares = spare_shares(plan, groups, members, int(settings["spare_cluster_size"][0]))
    reach = float(settings["spare_reach"][0])
    lines = []
    faults = []
    for group, _ in groups:
        own = [s for s in spares.values() if s["group"] == group]
        far = max((min(math.hypot(s["x"] - x, s["y"] - y) for x, y in members[group])
                   for s in own), default=0.0)
        lines.append(f"{group} {len(own)} of {shares[group]} within {far:.1f} um")
        if len(own) < shares[group]:
            faults.append(f"{group} holds {len(own)} of its {shares[group]}")
        if far > reach:
            faults.append(f"a spare of {group} lies {far:.1f} um from the group's cells")
    stray = [n for n, s in spares.items() if s["group"] not in members]
    if stray:
        faults.append(f"{len(stray)} spares of no group, such as {stray[:3]}")
    report.check("spare spread", not faults,
                 ", ".join(lines) + f", reach {reach:.1f} um" if not faults else "; ".join(faults))


def check_ceiling(report, value, settings):
    """A grade on a fixed outline holds its cells under a ceiling of the core."""
    if "utilization_ceiling" not in settings:
        return
    ceiling = 100 * float(settings["utilization_ceiling"][0])
    report.check("utilization ceiling", value <= ceiling,
                 f"cells take {value:.1f}% of the core, ceiling {ceiling:.0f}%")


def check_partition(report, design, settings, sizes, routed):
    die = design["die"]
    width = die[2] - die[0]
    value = utilization(design, sizes, settings)
    target = 100 * float(settings["target_utilization"][0])
    if routed:
        print(f"NOTE utilization {value:.1f}% with the clock tree and hold repair "
              f"(placement target {target:.0f} +- {UTILIZATION_TOLERANCE:.0f}%)")
    else:
        report.check("utilization", abs(value - target) <= UTILIZATION_TOLERANCE,
                     f"{value:.1f}% against {target:.0f} +- {UTILIZATION_TOLERANCE:.0f}%")
    check_ceiling(report, value, settings)
    check_pin_group(report, design, "lookup", settings["lookup_pins"], "south",
                    lambda p: p["x"] <= die[0] + width / 2)
    check_pin_group(report, design, "plane", settings["plane_pins"], "east")
    check_pin_group(report, design, "clock", settings["clock_pins"], "south")
    check_orientations(report, design, "array", settings, "sram")


def check_top(report, design, settings, sizes):
    die = design["die"]
    value = utilization(design, sizes, settings)
    if "utilization_ceiling" in settings:
        check_ceiling(report, value, settings)
    else:
        print(f"NOTE utilization {value:.1f}% (no target at the top)")

    # Partitions and channels
    master = settings["partition_master"][0]
    boxes = {}
    for name, place in zip(settings["partition_places"][0::2], settings["partition_places"][1::2]):
        column, row, orient = place.split()
        component = design["components"].get(name)
        if not component or component["master"] != master:
            report.check(f"partition {name}", False, "missing")
            continue
        actual = ORIENTATIONS.get(component["orient"], component["orient"])
        report.check(f"partition {name}", actual == orient, f"placed {actual}, planned {orient}")
        w, h = sizes[master]
        boxes[(column, row)] = (component["x"], component["y"],
                                component["x"] + w, component["y"] + h)
    if len(boxes) == 4:
        north_east, north_west = boxes[("east", "north")], boxes[("west", "north")]
        south_east, south_west = boxes[("east", "south")], boxes[("west", "south")]
        quadrants = (north_east[0] > north_west[0] and south_east[0] > south_west[0]
                     and north_east[1] > south_east[1] and north_west[1] > south_west[1])
        report.check("partition quadrants", quadrants, "each partition in its planned quadrant")
        spine = min(north_east[1], north_west[1]) - max(south_east[3], south_west[3])
        column = min(north_east[0], south_east[0]) - max(north_west[2], south_west[2])
        report.check("channels", 0 < spine <= CHANNEL_LIMIT and 0 < column <= CHANNEL_LIMIT,
                     f"spine {spine:.2f} um, column channel {column:.2f} um, limit {CHANNEL_LIMIT}")
        print(f"NOTE strip below the cluster {min(south_east[1], south_west[1]) - die[1]:.2f} um")
    else:
        report.check("partition quadrants", False, f"{len(boxes)} of 4 partitions found")
    check_orientations(report, design, "table", settings, "table")

    # Keep-out
    size = float(settings["keepout_size"][0])
    keepout = (die[2] - size, die[1], die[2], die[1] + size)

    def overlaps(box):
        return box[0] < keepout[2] and keepout[0] < box[2] and box[1] < keepout[3] and keepout[1] < box[3]

    inside = []
    for name, component in design["components"].items():
        w, h = sizes.get(component["master"], (0, 0))
        if component["status"] and overlaps((component["x"], component["y"],
                                             component["x"] + w, component["y"] + h)):
            inside.append(name)
    report.check("keep-out cells", not inside,
                 f"{len(inside)} cells in the keep-out" + (f", such as {inside[:3]}" if inside else ""))
    top = layer_number(settings["keepout_top_layer"][0])
    covered = {layer for layer, box in design["blockages"]
               if box[0] <= keepout[0] and box[1] <= keepout[1]
               and box[2] >= keepout[2] and box[3] >= keepout[3]}
    wanted = {"PLACEMENT"} | {f"M{n}" for n in range(1, top + 1)}
    report.check("keep-out blockages", wanted <= covered,
                 f"missing {sorted(wanted - covered)}" if wanted - covered else
                 f"placement and M1 to M{top} blocked")
    clearance = float(settings["keepout_clearance"][0])
    beside = [n for n, p in design["pins"].items() if p["x"] is not None
              and p["x"] >= keepout[0] - EDGE_SLACK and p["y"] <= keepout[3] + clearance]
    wires = [n for n, net in design["nets"].items()
             if any(layer_number(layer) <= top and
                    any(keepout[0] < float(x) / design["units"] < keepout[2] and
                        keepout[1] < float(y) / design["units"] < keepout[3]
                        for x, y in coords if x != "*" and y != "*")
                    for layer, coords in net["wires"])]
    report.check("keep-out signals", not beside and not wires,
                 f"{len(beside)} pins beside it, {len(wires)} nets through it")

    # Pins
    check_pin_group(report, design, "west", settings["west_pins"], "west")
    check_pin_group(report, design, "clock", settings["clock_pins"], "west")
    spans = []
    for pattern in settings["plane_groups"]:
        names = check_pin_group(report, design, f"plane {pattern}", [pattern], "east")
        ys = [design["pins"][n]["y"] for n in names]
        spans.append((min(ys), max(ys)) if ys else (0, 0))
    ordered = all(spans[i][0] > spans[i + 1][1] for i in range(len(spans) - 1))
    report.check("plane order", ordered,
                 "groups " + ", ".join(f"{lo:.1f}-{hi:.1f}" for lo, hi in spans) + " um from north to south")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("definition", help="placed DEF")
    parser.add_argument("--block", required=True, choices=sorted(TOP_LAYER))
    parser.add_argument("--flow", default="flow", help="flow folder with the block settings")
    parser.add_argument("--lef", action="append", default=[], help="further LEF files for sizes")
    parser.add_argument("--routed", action="store_true",
                        help="a routed DEF, whose utilization is only noted")
    parser.add_argument("--settings", help="settings folder under --flow, for a grade of the block; "
                        "default the block's own")
    parser.add_argument("--block-dir", help="build folder of the block, for its settings; "
                        "default the DEF's folder")
    parser.add_argument("--used-spares", help="spares taken by a metal-only ECO, one instance "
                        "a line with its gate name after it; these must be off the ties")
    args = parser.parse_args()

    report = Report()
    try:
        block_dir = str(Path(args.block_dir or Path(args.definition).parent).resolve())
        settings = read_settings(args.flow, args.settings or args.block, block_dir)
        sizes = read_lef_sizes(settings["cell_lefs"] + settings["macro_lefs"] + args.lef)
        design = read_def(args.definition)
        check_outline(report, design, settings, args.block)
        if args.block == "plane_slice":
            check_partition(report, design, settings, sizes, args.routed)
        else:
            check_top(report, design, settings, sizes)
        chains = check_scan(report, design, settings)
        used = read_used_spares(args.used_spares) if args.used_spares else None
        check_spares(report, design, settings, sizes, chains, used)
    except (OSError, RuntimeError, KeyError, AttributeError, ValueError) as error:
        report.check("check ran", False, f"{type(error).__name__}: {error}")
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
