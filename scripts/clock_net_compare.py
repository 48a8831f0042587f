#!/usr/bin/env python3
"""Wiring and clock arrival of one clock net in two routed layouts of the top."""

import argparse
import os
import shlex
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "checks"))
import levels  # noqa: E402

MODES = ("func", "shift")
SIDES = ("before", "after")


# DEF wiring

def def_unescape(name):
    return name.replace("\\", "")


def read_def_net(path, name):
    """Connections and routed statements of one regular net of a DEF."""
    text = []
    in_nets = False
    found = False
    with open(levels.require(path, "DEF")) as definition:
        for line in definition:
            words = line.split()
            if not words:
                continue
            if not in_nets:
                in_nets = words[0] == "NETS"
                continue
            if words[:2] == ["END", "NETS"]:
                break
            if not found:
                if words[0] == "-" and len(words) > 1 and def_unescape(words[1]) == name:
                    found = True
                    text += words[2:]
                    if words[-1] == ";":
                        break
                continue
            text += words
            if words[-1] == ";":
                break
    if not found:
        raise levels.CheckError(f"no net {name} in {path}")
    return parse_def_net(text, path, name)


def parse_def_net(words, path, name):
    connections = set()
    statements = []
    position = 0

    def fail(reason):
        raise levels.CheckError(f"{path}: net {name}: {reason} near word {position}: "
                                f"{' '.join(words[position:position + 8])}")

    while position < len(words) and words[position] == "(":
        if position + 3 >= len(words) or words[position + 3] != ")":
            fail("unparsed connection")
        connections.add((def_unescape(words[position + 1]), words[position + 2]))
        position += 4

    statement = None
    while position < len(words):
        word = words[position]
        if word == ";":
            break
        if word == "+":
            keyword = words[position + 1] if position + 1 < len(words) else ""
            if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                statement = [words[position + 2]]
                statements.append(statement)
                position += 3
            else:
                # Attributes such as USE CLOCK end at the next + or ;
                statement = None
                position += 2
                while position < len(words) and words[position] not in ("+", ";"):
                    position += 1
            continue
        if word == "NEW":
            statement = [words[position + 1]]
            statements.append(statement)
            position += 2
            continue
        if statement is None:
            fail("unparsed word")
        if word == "(":
            end = words.index(")", position)
            statement.append(("point", tuple(words[position + 1:end])))
            position = end + 1
        elif word == "RECT":
            if words[position + 1] != "(" or words[position + 6] != ")":
                fail("unparsed patch")
            statement.append(("rect", tuple(words[position + 2:position + 6])))
            position += 7
        elif word in ("MASK", "STYLE", "TAPERRULE"):
            statement.append((word.lower(), words[position + 1]))
            position += 2
        elif word == "TAPER":
            position += 1
        elif word.isidentifier() or word[0].isalpha():
            statement.append(("via", word))
            position += 1
        else:
            fail("unparsed word")
    return connections, [tuple(statement) for statement in statements]


def wire_figures(statements, units):
    """Wire length in um by layer and the number of each via."""
    lengths = Counter()
    vias = Counter()
    for statement in statements:
        layer = statement[0]
        last = None
        for kind, value in statement[1:]:
            if kind == "via":
                vias[value] += 1
            if kind != "point":
                continue
            x, y = value[0], value[1]
            if last is not None:
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                lengths[layer] += (abs(x - last[0]) + abs(y - last[1])) / units
            else:
                x, y = int(x), int(y)
            last = (x, y)
    return lengths, vias


def def_nets(path):
    """Each regular net's whole DEF text, and whether it is a clock net."""
    nets = {}
    in_nets = False
    name = None
    with open(levels.require(path, "DEF")) as definition:
        for line in definition:
            words = line.split()
            if not words:
                continue
            if not in_nets:
                in_nets = words[0] == "NETS"
                continue
            if words[:2] == ["END", "NETS"]:
                break
            if name is None:
                if words[0] != "-":
                    raise levels.CheckError(f"{path}: unparsed line in NETS: {line.strip()}")
                name = def_unescape(words[1])
                text = []
            text += words
            if words[-1] == ";":
                nets[name] = (" ".join(text), "USE CLOCK" in " ".join(text))
                name = None
    if not nets:
        raise levels.CheckError(f"no NETS section in {path}")
    return nets


def def_units(path):
    with open(path) as definition:
        for line in definition:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                return int(words[3])
            if words and words[0] in ("COMPONENTS", "NETS"):
                break
    raise levels.CheckError(f"no UNITS DISTANCE MICRONS in {path}")


# Timing sessions

def parse_session(text, net, ports, mode):
    lines = text.splitlines()
    if "DONE" not in lines:
        raise levels.CheckError("the timing session ended without DONE")
    result = {"ports": {}, "driver": {}, "sinks": {}, "tree": {}}
    header = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        try:
            if words[0] == "PORT" and len(words) == 5:
                port, check, slack, endpoint = words[1:]
                if slack == "none":
                    raise levels.CheckError(f"no {check} path at port {port} in {mode}")
                result["ports"][(port, check)] = (float(slack), endpoint)
            elif words[0] == "NET" and len(words) == 6:
                header = {"driver": words[2], "clock": words[3],
                          "sinks": int(words[4]), "tree": int(words[5])}
            elif words[0] in ("DRIVER", "SINK", "TREE") and len(words) == 5:
                kind = {"DRIVER": "driver", "SINK": "sinks", "TREE": "tree"}[words[0]]
                timing, early, late, pin = words[1:]
                result[kind].setdefault(timing, {})[pin] = (float(early), float(late))
        except ValueError as error:
            raise levels.CheckError(f"unparsed line: {line}") from error
    for port in ports:
        for check in ("setup", "hold"):
            if (port, check) not in result["ports"]:
                raise levels.CheckError(f"no {check} slack of port {port} in {mode}")
    if net and mode == "func":
        if header is None:
            raise levels.CheckError(f"the session did not report net {net}")
        for timing in ("derated", "nominal"):
            sinks = result["sinks"].get(timing, {})
            tree = result["tree"].get(timing, {})
            if len(sinks) != header["sinks"] or len(tree) != header["tree"]:
                raise levels.CheckError(f"{timing} arrivals at {len(sinks)} of {header['sinks']} sinks "
                                        f"and {len(tree)} of {header['tree']} {header['clock']} registers")
            if set(sinks) - set(tree):
                raise levels.CheckError(f"sinks of {net} outside the {header['clock']} registers: "
                                        f"{sorted(set(sinks) - set(tree))[0]}")
        result["header"] = header
    return result


def check_pins(connections, header, sinks, definition):
    """The DEF's connections of the net must be the netlist's pins."""
    in_def = {f"{instance}/{pin}" for instance, pin in connections if instance != "PIN"}
    in_netlist = set(sinks) | {header["driver"]}
    missing = sorted(in_def - in_netlist)
    if missing:
        raise levels.CheckError(f"no pin {missing[0]} on the net in the netlist, "
                                f"though {definition} connects it")
    extra = sorted(in_netlist - in_def)
    if extra:
        raise levels.CheckError(f"no pin {extra[0]} on the net in {definition}")


# Figures

def spread(values):
    return max(values) - min(values)


def arrival_figures(session):
    nominal = session["sinks"]["nominal"]
    derated = session["sinks"]["derated"]
    others = {pin: value for pin, value in session["tree"]["nominal"].items() if pin not in nominal}
    late = [value[1] for value in nominal.values()]
    early = [value[0] for value in nominal.values()]
    other_late = [value[1] for value in others.values()]
    tree_late = [value[1] for value in session["tree"]["nominal"].values()]
    driver = next(iter(session["driver"]["nominal"].values()))
    return {
        "late": (min(late), max(late)),
        "early": (min(early), max(early)),
        "derated": (min(value[0] for value in derated.values()), max(value[1] for value in derated.values())),
        "skew": spread(late),
        "against": max(max(late) - min(other_late), max(other_late) - min(late)) if others else None,
        "tree": spread(tree_late),
        "wire": max(value[1] for value in nominal.values()) - driver[1],
        "driver": driver[1],
    }


def run(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    report = []

    def say(line=""):
        print(line)
        report.append(line)

    labels = {"before": args.before_label, "after": args.after_label}
    definitions = {"before": args.before_def, "after": args.after_def}
    sources = {"before": args.before_source, "after": args.after_source}
    timed = bool(args.before_source or args.after_source)
    if timed and not (args.before_source and args.after_source and args.pnr):
        raise levels.CheckError("timing needs both sign-off runs and --pnr")
    if args.port and not timed:
        raise levels.CheckError("port slack needs both sign-off runs")
    modes = MODES if args.port else ("func",)
    sdc = args.sdc or f"constraints/{levels.folder_name(levels.TOP, args.grade)}.{{mode}}.sdc"
    if timed:
        for mode in modes:
            levels.require(sdc.format(mode=mode), f"top constraints in {mode}")

    # Wiring in each DEF
    wiring = {}
    if args.net:
        for side in SIDES:
            connections, statements = read_def_net(definitions[side], args.net)
            if not statements:
                raise levels.CheckError(f"net {args.net} has no wire in {definitions[side]}")
            wiring[side] = (connections, statements, *wire_figures(statements, def_units(definitions[side])))

    # Nets whose wiring or connections differ
    nets = {side: def_nets(definitions[side]) for side in SIDES}
    changed = sorted(name for name in set(nets["before"]) | set(nets["after"])
                     if nets["before"].get(name, ("", False))[0] != nets["after"].get(name, ("", False))[0])
    changed_clocks = [name for name in changed
                      if nets["before"].get(name, ("", False))[1] or nets["after"].get(name, ("", False))[1]]

    # Timing sessions
    script = Path(__file__).with_name("clock_net_compare.tcl")
    sessions = {}
    for side in (SIDES if timed else ()):
        top, top_spefs = levels.views(levels.TOP, sources[side], args.build, args.pnr, args.grade)
        partition, partition_spefs = levels.views(levels.PARTITION, args.partition_source, args.build,
                                                  args.pnr, args.grade)
        for mode in modes:
            for corner in levels.CORNERS:
                environment = dict(os.environ,
                                   CHECK_CORNER=corner,
                                   CHECK_MODE=mode,
                                   CHECK_TOP_NETLIST=str(top),
                                   CHECK_PARTITION_NETLIST=str(partition),
                                   CHECK_TOP_SPEF=str(top_spefs[corner]),
                                   CHECK_PARTITION_SPEF=str(partition_spefs[corner]),
                                   CHECK_SDC=sdc.format(mode=mode),
                                   COMPARE_NET=args.net if mode == "func" else "",
                                   COMPARE_PORTS=" ".join(args.port))
                text = levels.run_logged(shlex.split(args.pnr) + [str(script)],
                                         out / f"{side}_{mode}_{corner}.log", environment, args.timeout)
                sessions[(side, mode, corner)] = parse_session(text, args.net, args.port, mode)
        if args.net:
            session = sessions[(side, "func", levels.CORNERS[0])]
            check_pins(wiring[side][0], session["header"], session["sinks"]["nominal"], definitions[side])

    for side in SIDES:
        say(f"{labels[side]}: " + ", ".join(str(item) for item in (sources[side], definitions[side]) if item))
    if timed:
        say(f"partition: {args.partition_source}{levels.grade_label(args.grade)}")
    say(f"nets with other wiring or connections: {len(changed)}, "
        f"{len(changed_clocks)} of them clock nets{': ' if changed_clocks else ''}{' '.join(changed_clocks)}")

    if args.net:
        say()
        if timed:
            header = sessions[("after", "func", levels.CORNERS[0])]["header"]
            say(f"net {args.net}, driven by {header['driver']}, {header['sinks']} sinks of "
                f"{header['clock']} ({header['tree']} registers)")
        else:
            say(f"net {args.net}, {len(wiring['after'][0])} pins")

        # Wiring
        kept = set(wiring["before"][1]) & set(wiring["after"][1])
        say(f"wire statements: {len(wiring['before'][1])} before, {len(wiring['after'][1])} after, "
            f"{len(kept)} in both")
        layers = sorted(set(wiring["before"][2]) | set(wiring["after"][2]))
        vias = sorted(set(wiring["before"][3]) | set(wiring["after"][3]))
        say(f"{'wire':10s} {labels['before']:>14s} {labels['after']:>14s}")
        for layer in layers:
            say(f"{layer + ' (um)':10s} {wiring['before'][2][layer]:14.3f} {wiring['after'][2][layer]:14.3f}")
        say(f"{'total (um)':10s} {sum(wiring['before'][2].values()):14.3f} "
            f"{sum(wiring['after'][2].values()):14.3f}")
        for via in vias:
            say(f"{via:10s} {wiring['before'][3][via]:14d} {wiring['after'][3][via]:14d}")

    if args.net and timed:
        # Arrival summary
        say()
        say("clock arrival in func, ps; insertion and skew without derates, as the clock tree check")
        say(f"{'figure':34s}" + "".join(f" {corner + ' ' + labels[side]:>16s}"
                                         for corner in levels.CORNERS for side in SIDES))
        figures = {(side, corner): arrival_figures(sessions[(side, "func", corner)])
                   for side in SIDES for corner in levels.CORNERS}
        rows = [
            ("leaf driver output, late", lambda f: f"{f['driver']:.1f}"),
            ("leaf sinks, late (max)", lambda f: f"{f['late'][0]:.1f}-{f['late'][1]:.1f}"),
            ("leaf sinks, early (min)", lambda f: f"{f['early'][0]:.1f}-{f['early'][1]:.1f}"),
            ("leaf sinks, derated early-late", lambda f: f"{f['derated'][0]:.1f}-{f['derated'][1]:.1f}"),
            ("leaf wire delay, late, worst", lambda f: f"{f['wire']:.2f}"),
            ("skew within the leaf", lambda f: f"{f['skew']:.2f}"),
            ("skew leaf to other registers",
             lambda f: "-" if f["against"] is None else f"{f['against']:.2f}"),
            (f"{header['clock']} skew, all registers", lambda f: f"{f['tree']:.2f}"),
        ]
        for title, shown in rows:
            say(f"{title:34s}" + "".join(f" {shown(figures[(side, corner)]):>16s}"
                                         for corner in levels.CORNERS for side in SIDES))

        # Each sink
        say()
        say("each sink, early / late in ps without derates")
        say(f"{'sink':42s}" + "".join(f" {corner + ' ' + labels[side]:>15s}"
                                      for corner in levels.CORNERS for side in SIDES)
            + f" {'change':>7s}")
        pins = sorted(sessions[("before", "func", levels.CORNERS[0])]["sinks"]["nominal"])
        for pin in pins:
            cells = []
            change = 0.0
            for corner in levels.CORNERS:
                values = {}
                for side in SIDES:
                    nominal = sessions[(side, "func", corner)]["sinks"]["nominal"]
                    if pin not in nominal:
                        raise levels.CheckError(f"no clock arrival at {pin} at {corner} {labels[side]}")
                    values[side] = nominal[pin]
                    cells.append(f"{values[side][0]:.2f} / {values[side][1]:.2f}")
                change = max(change, *(abs(values["after"][k] - values["before"][k]) for k in (0, 1)))
            say(f"{pin:42s}" + "".join(f" {cell:>15s}" for cell in cells) + f" {change:7.2f}")

    # Ports
    if args.port:
        say()
        say("port slack with the constraints' derates, ps")
        say(f"{'port':12s} {'mode':5s} {'check':5s}" + "".join(f" {corner + ' ' + labels[side]:>16s}"
                                                              for corner in levels.CORNERS for side in SIDES))
        for port in args.port:
            for mode in modes:
                for check in ("setup", "hold"):
                    say(f"{port:12s} {mode:5s} {check:5s}"
                        + "".join(f" {sessions[(side, mode, corner)]['ports'][(port, check)][0]:16.1f}"
                                  for corner in levels.CORNERS for side in SIDES))

    (out / "compare.txt").write_text("\n".join(report) + "\n")
    if args.expect_clocks_held and changed_clocks:
        return levels.verdict("clock net compare", False,
                              f"{len(changed_clocks)} clock net{'s' if len(changed_clocks) > 1 else ''} "
                              f"with other wires, first {changed_clocks[0]}")
    measured = f"{len(sessions)} timing sessions" if timed else "wiring only"
    return levels.verdict("clock net compare", True, f"{measured}, written to {out / 'compare.txt'}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--net", default="", help="clock net of the top")
    parser.add_argument("--port", action="append", default=[], help="top port whose slack to give")
    parser.add_argument("--before-source", help="sign-off run folder of the first layout, for timing")
    parser.add_argument("--after-source", help="sign-off run folder of the second layout, for timing")
    parser.add_argument("--before-def", required=True)
    parser.add_argument("--after-def", required=True)
    parser.add_argument("--before-label", default="before")
    parser.add_argument("--after-label", default="after")
    parser.add_argument("--partition-source", default=levels.SIGNOFF)
    parser.add_argument("--build", default="build")
    levels.add_grade_options(parser)
    parser.add_argument("--sdc", help="top's constraints with {mode} for the mode, by default the grade's")
    parser.add_argument("--pnr", help="command that runs an OpenROAD Tcl script, for timing")
    parser.add_argument("--out", default="build/clock_net_compare")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--expect-clocks-held", action="store_true",
                        help="fail if any clock net's wiring differs between the DEFs")
    args = parser.parse_args()
    if not args.net and not args.port and not args.expect_clocks_held:
        parser.error("name a --net or a --port, or give --expect-clocks-held")
    return levels.main_guard("clock net compare", lambda: run(args))


if __name__ == "__main__":
    sys.exit(main())
