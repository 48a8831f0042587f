#!/usr/bin/env python3
"""Spacing of new wires to clock wires that carry a non-default rule, between two routed DEFs.

A wire is new where a net that is not a clock has a wire piece in the
second DEF that it does not have in the first. Each new piece must keep
the spacing of a nearby clock net's rule on that layer, vias' metal
included.
"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

BIN = 2000


def fail(text):
    sys.exit(f"clock_spacing: {text}")


def layer_widths(tech_lef):
    widths = {}
    layer = None
    for line in Path(tech_lef).read_text().splitlines():
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) > 1:
            layer = words[1]
        elif words[:1] == ["END"]:
            layer = None
        elif layer and words[:1] == ["WIDTH"] and layer not in widths:
            widths[layer] = float(words[1])
    if not widths:
        fail(f"no layer widths in {tech_lef}")
    return widths


def lef_vias(tech_lef, units):
    """Metal shapes of the technology's fixed vias, in DEF units."""
    vias = {}
    name = layer = None
    for line in Path(tech_lef).read_text().splitlines():
        words = line.split()
        if words[:1] == ["VIA"] and len(words) > 1:
            name, layer = words[1], None
            vias[name] = []
        elif name and words[:1] == ["END"]:
            name = None
        elif name and words[:1] == ["LAYER"]:
            layer = words[1]
        elif name and layer and words[:1] == ["RECT"]:
            x1, y1, x2, y2 = (round(float(value) * units) for value in words[1:5])
            vias[name].append((layer, (x1, y1, x2, y2)))
    return vias


def def_vias(text):
    """Metal shapes of the DEF's own vias, by rectangles or by a via rule's parameters."""
    vias = {}
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    if not section:
        return vias
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        shapes = []
        for layer, x1, y1, x2, y2 in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            shapes.append((layer, (int(x1), int(y1), int(x2), int(y2))))
        rule = dict(re.findall(r"\+ (CUTSIZE|LAYERS|CUTSPACING|ENCLOSURE|ROWCOL) ([^+]*)", entry))
        if "CUTSIZE" in rule:
            cut_x, cut_y = (int(value) for value in rule["CUTSIZE"].split())
            space_x, space_y = (int(value) for value in rule["CUTSPACING"].split())
            rows, columns = (int(value) for value in rule.get("ROWCOL", "1 1").split())
            bottom_x, bottom_y, top_x, top_y = (int(value) for value in rule["ENCLOSURE"].split())
            bottom, _, top = rule["LAYERS"].split()
            width = columns * cut_x + (columns - 1) * space_x
            height = rows * cut_y + (rows - 1) * space_y
            for layer, enclosure_x, enclosure_y in ((bottom, bottom_x, bottom_y), (top, top_x, top_y)):
                half_x, half_y = width // 2 + enclosure_x, height // 2 + enclosure_y
                shapes.append((layer, (-half_x, -half_y, half_x, half_y)))
        vias[words[1]] = shapes
    return vias


def read_def(path):
    """Units, non-default rules and every net's attributes and wire statements."""
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        fail(f"{path} has no UNITS")
    rules = {}
    section = re.search(r"^NONDEFAULTRULES.*?^END NONDEFAULTRULES", text, re.M | re.S)
    if section:
        for rule in re.finditer(r"-\s+(\S+)(.*?);", section.group(0), re.S):
            rules[rule.group(1)] = {layer: (int(width), int(spacing)) for layer, width, spacing in
                                    re.findall(r"\+ LAYER (\S+) WIDTH (\d+) SPACING (\d+)", rule.group(2))}
    start = re.search(r"^NETS \d+ ;", text, re.M)
    end = text.find("\nEND NETS", start.end() if start else 0)
    if not start or end < 0:
        fail(f"{path} has no NETS section")
    nets = {}
    for entry in text[start.end():end].split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1].replace("\\", "")
        clock = "USE" in words and words[words.index("USE") + 1] == "CLOCK"
        rule = words[words.index("NONDEFAULTRULE") + 1] if "NONDEFAULTRULE" in words else None
        if rule is not None and rule not in rules:
            fail(f"net {name} in {path} names the rule {rule}, which the DEF does not define")
        nets[name] = {"clock": clock, "rule": rule, "pieces": pieces(words, name, path)}
    return int(units.group(1)), rules, nets, def_vias(text)


def pieces(words, name, path):
    """Wire segments and patches as (layer, kind, coordinates), vias left out."""
    found = []
    position = 0
    while position < len(words) and words[position] not in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
        position += 1
    layer = None
    last = None
    while position < len(words):
        word = words[position]
        if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
            layer = words[position + 1]
            last = None
            position += 2
            continue
        if word == "(":
            close = words.index(")", position)
            x, y = words[position + 1], words[position + 2]
            point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
            if last is not None and layer is not None:
                found.append((layer, "segment", (last, point)))
            last = point
            position = close + 1
            continue
        if word == "RECT":
            if last is None:
                fail(f"{path}: net {name} has a patch without a point")
            dx1, dy1, dx2, dy2 = (int(value) for value in words[position + 2:position + 6])
            found.append((layer, "rect", (last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2)))
            position += 7
            continue
        if word in ("MASK", "STYLE", "TAPERRULE"):
            position += 2
            continue
        if last is not None and word not in ("+", "NEW", "TAPER", "VIRTUAL") and word[0].isalpha():
            found.append((layer, "via", (word, last)))
            position += 1
            continue
        if word == "+":
            layer = None
            last = None
        position += 1
    return found


def rectangles(piece, width, vias):
    """Metal rectangles of a piece as (layer, box)."""
    layer, kind, shape = piece
    if kind == "via":
        name, (x, y) = shape
        if name not in vias:
            fail(f"via {name} is defined neither in the DEF nor in the technology LEF")
        return [(metal, (x + x1, y + y1, x + x2, y + y2)) for metal, (x1, y1, x2, y2) in vias[name]]
    return [(layer, rectangle(piece, width))]


def rectangle(piece, width):
    layer, kind, shape = piece
    if kind == "rect":
        x1, y1, x2, y2 = shape
        return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
    (x1, y1), (x2, y2) = shape
    half = width // 2
    return (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)


def gap(first, second):
    dx = max(first[0], second[0]) - min(first[2], second[2])
    dy = max(first[1], second[1]) - min(first[3], second[3])
    if dx > 0 and dy > 0:
        return (dx * dx + dy * dy) ** 0.5
    return max(dx, dy)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--before", required=True, help="DEF before the change")
    parser.add_argument("--after", required=True, help="DEF after the change")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    widths = layer_widths(args.tech_lef)
    units, _, before, _ = read_def(args.before)
    after_units, rules, after, vias = read_def(args.after)
    if units != after_units:
        fail("the two DEFs have different units")
    vias = {**lef_vias(args.tech_lef, units), **vias}

    # Clock wires with a rule, binned by layer and place
    clock_bins = defaultdict(list)
    clock_count = 0
    for name, net in after.items():
        if not net["clock"] or net["rule"] is None:
            continue
        clock_count += 1
        for piece in net["pieces"]:
            for layer, box in rectangles(piece, rules[net["rule"]].get(piece[0], (0, 0))[0], vias):
                rule = rules[net["rule"]].get(layer)
                if rule is None:
                    continue
                for bin_x in range(box[0] // BIN - 1, box[2] // BIN + 2):
                    for bin_y in range(box[1] // BIN - 1, box[3] // BIN + 2):
                        clock_bins[layer, bin_x, bin_y].append((name, box, rule[1]))
    if clock_count == 0:
        fail(f"{args.after} has no clock net with a non-default rule")

    # New pieces of nets that are not clocks
    new_pieces = []
    changed = 0
    for name, net in after.items():
        if net["clock"]:
            continue
        old = set(before[name]["pieces"]) if name in before else set()
        added = [piece for piece in net["pieces"] if piece not in old]
        if added:
            changed += 1
            new_pieces += [(name, piece) for piece in added]

    places = []
    shapes = []
    for name, piece in new_pieces:
        width = round(widths.get(piece[0], 0) * units)
        shapes += [(name, layer, box) for layer, box in rectangles(piece, width, vias) if layer in widths]
    for name, layer, box in shapes:
        seen = set()
        for bin_x in range(box[0] // BIN, box[2] // BIN + 1):
            for bin_y in range(box[1] // BIN, box[3] // BIN + 1):
                for clock, clock_box, spacing in clock_bins.get((layer, bin_x, bin_y), []):
                    key = (clock, clock_box)
                    if key in seen:
                        continue
                    seen.add(key)
                    distance = gap(box, clock_box)
                    if distance < spacing:
                        places.append((layer, name, clock, distance, spacing, box))

    # One place for each new shape and clock net, at its least spacing
    nearest = {}
    for place in places:
        key = (place[0], place[1], place[2], place[5])
        if key not in nearest or place[3] < nearest[key][3]:
            nearest[key] = place
    places = list(nearest.values())

    lines = [f"{changed} nets with new wire pieces ({len(new_pieces)} pieces) against {clock_count} clock nets "
             f"with a non-default rule"]
    for layer, name, clock, distance, spacing, box in sorted(places, key=lambda item: (item[0], item[1], item[5])):
        lines.append(f"{layer} {name} beside {clock}: {distance / units:.3f} um, rule {spacing / units:.3f} um, "
                     f"at ({box[0] / units:.3f}, {box[1] / units:.3f})")
    if places:
        verdict = f"FAIL clock_spacing: {len(places)} places where a new wire is nearer a clock wire than its rule"
    else:
        verdict = "PASS clock_spacing: every new wire piece keeps the clock nets' non-default spacing"
    lines.append(verdict)
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text("\n".join(lines) + "\n")
    shown = lines[:-1][:21]
    more = len(lines) - 1 - len(shown)
    print("\n".join(shown + ([f"... {more} more in {args.report}"] if more else []) + [verdict]))
    if places:
        sys.exit(1)


if __name__ == "__main__":
    main()
