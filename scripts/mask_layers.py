#!/usr/bin/env python3
# Mask layers changed between two layouts

import argparse
import collections
import glob
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# The DEF reader writes every via as a leaf cell with this prefix and places
# it in the routed cell. Via placements are compared as wiring of their
# layers, so that a metal change with new vias does not read as an instance
# change.
VIA_PREFIX = "VIA_"
# GDS property that holds an instance's name
NAME_PROPERTY = 1
DETAIL_LINES = 20


class Failure(Exception):
    pass


# Layer names

def lyt_entries(path):
    root = ElementTree.parse(path).getroot()
    mapping = root.findtext("reader-options/lefdef/layer-map") or ""
    for entry in re.findall(r"'([^']*)'", mapping):
        match = re.fullmatch(r"\s*(\S+)\s*:\s*(\d+)/(\d+)\s*", entry)
        if match:
            yield (int(match[2]), int(match[3])), match[1]


def lyp_entries(path):
    root = ElementTree.parse(path).getroot()
    for properties in root.iter("properties"):
        source = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", properties.findtext("source") or "")
        name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", properties.findtext("name") or "").strip()
        if source and name:
            yield (int(source[1]), int(source[2])), name


def text_entries(path):
    with open(path) as lines:
        for line in lines:
            line = line.split("#")[0].replace(":", " ")
            words = line.split()
            numbers = [word for word in words if re.fullmatch(r"\d+/\d+", word)]
            names = [word for word in words if word not in numbers]
            if len(numbers) == 1 and names:
                layer, datatype = numbers[0].split("/")
                yield (int(layer), int(datatype)), " ".join(names)


def layer_names(paths):
    names = {}
    for path in paths:
        if not os.path.isfile(path):
            raise Failure(f"{path}: no such layer file")
        if path.endswith(".lyt"):
            entries = lyt_entries(path)
        elif path.endswith(".lyp"):
            entries = lyp_entries(path)
        else:
            entries = text_entries(path)
        try:
            for key, name in entries:
                names.setdefault(key, name)
        except ElementTree.ParseError as error:
            raise Failure(f"{path}: {error}")
    return names


# The technology file gives the mask names (M4, V3) and the layer
# properties name what it leaves out
def kit_layer_files(platform):
    return [path for path in (os.path.join(platform, "KLayout", "asap7.lyt"),
                              os.path.join(platform, "KLayout", "asap7.lyp"))
            if os.path.isfile(path)]


def layer_label(names, key):
    return names.get(key, f"{key[0]}/{key[1]}")


# Layouts

def read_layout(path, one_top=True):
    if not os.path.isfile(path):
        raise Failure(f"{path}: no such file")
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        raise Failure(f"{path}: cannot read: {error}")
    tops = layout.top_cells()
    if one_top and len(tops) != 1:
        raise Failure(f"{path}: {len(tops)} top cells, one expected")
    return layout


class Side:
    def __init__(self, path):
        self.layout = read_layout(path)
        self.top = self.layout.top_cell()
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.layers[(info.layer, info.datatype)] = index
        self.cells = {cell.name: cell for cell in self.layout.each_cell()}

    def shapes(self, cell, key):
        index = self.layers.get(key)
        if index is None or cell.shapes(index).is_empty():
            return collections.Counter()
        found = collections.Counter()
        for shape in cell.shapes(index).each():
            if shape.is_text():
                found[("text", shape.text_string, str(shape.text_trans))] += 1
            elif shape.polygon is not None:
                found[shape.polygon] += 1
        return found

    # A cell's own shapes on one layer and those of the vias it places
    def wiring(self, cell, key):
        index = self.layers.get(key)
        if index is None:
            return db.Region()
        vias = [child for child in cell.each_child_cell() if is_via(self.layout.cell(child))]
        shapes = cell.begin_shapes_rec(index)
        shapes.max_depth = 1
        shapes.unselect_all_cells()
        shapes.select_cells([cell.cell_index()] + vias)
        return db.Region(shapes)


def is_via(cell):
    return cell.name.startswith(VIA_PREFIX) and cell.child_cells() == 0


def placement(instance):
    array = instance.cell_inst
    text = str(array.cplx_trans) if array.is_complex() else str(array.trans)
    if array.is_regular_array():
        text += f" array {array.a} {array.b} {array.na}x{array.nb}"
    return text


def instance_lists(cell):
    vias = collections.Counter()
    named = {}
    unnamed = collections.Counter()
    for instance in cell.each_inst():
        child = instance.cell
        if is_via(child):
            vias[(child.name, placement(instance), instance.cell_inst.size())] += 1
            continue
        name = instance.property(NAME_PROPERTY)
        if name is None:
            unnamed[(child.name, placement(instance))] += 1
        else:
            named[str(name)] = (child.name, placement(instance))
    return vias, named, unnamed


# Comparison

class Changes:
    def __init__(self):
        self.only_base = collections.Counter()
        self.only_eco = collections.Counter()
        self.cells = collections.defaultdict(list)
        self.instances = 0
        self.kinds = collections.Counter()
        self.details = []

    def layer(self, key, cell_name, only_base, only_eco):
        self.only_base[key] += only_base
        self.only_eco[key] += only_eco
        self.cells[key].append(cell_name)


def via_shapes(side, via_name, key):
    index = side.layers.get(key)
    if index is None:
        return 0
    return side.cells[via_name].shapes(index).size()


def compare_instances(base_cell, eco_cell, changes):
    base_vias, base_named, base_unnamed = instance_lists(base_cell)
    eco_vias, eco_named, eco_unnamed = instance_lists(eco_cell)

    parent = base_cell.name
    for name in sorted(set(base_named) | set(eco_named)):
        before = base_named.get(name)
        after = eco_named.get(name)
        if before == after:
            continue
        changes.instances += 1
        if after is None:
            changes.kinds["removed"] += 1
            changes.details.append(f"{parent}: {name} {before[0]} removed from {before[1]}")
        elif before is None:
            changes.kinds["added"] += 1
            changes.details.append(f"{parent}: {name} {after[0]} added at {after[1]}")
        elif before[0] != after[0]:
            changes.kinds["swapped"] += 1
            changes.details.append(f"{parent}: {name} {before[0]} swapped for {after[0]}")
        else:
            changes.kinds["moved"] += 1
            changes.details.append(f"{parent}: {name} {after[0]} moved from {before[1]} to {after[1]}")

    # Unnamed instances pair up, a removal with an addition, as one change
    removed = base_unnamed - eco_unnamed
    added = eco_unnamed - base_unnamed
    changes.instances += max(sum(removed.values()), sum(added.values()))
    changes.kinds["unnamed"] += max(sum(removed.values()), sum(added.values()))
    for (cell_name, where), count in sorted(removed.items()):
        changes.details.append(f"{parent}: {count} x {cell_name} gone from {where}")
    for (cell_name, where), count in sorted(added.items()):
        changes.details.append(f"{parent}: {count} x {cell_name} new at {where}")

    return base_vias - eco_vias, eco_vias - base_vias


def compare_cell(base, eco, name, keys, changes):
    base_cell = base.cells[name]
    eco_cell = eco.cells[name]
    vias_only_base, vias_only_eco = compare_instances(base_cell, eco_cell, changes)

    for key in keys:
        base_shapes = base.shapes(base_cell, key)
        eco_shapes = eco.shapes(eco_cell, key)
        lost = base_shapes - eco_shapes
        gained = eco_shapes - base_shapes
        only_base = sum(lost.values())
        only_eco = sum(gained.values())
        only_base += sum(via_shapes(base, via, key) * size * count
                         for (via, _, size), count in vias_only_base.items())
        only_eco += sum(via_shapes(eco, via, key) * size * count
                        for (via, _, size), count in vias_only_eco.items())
        if not only_base and not only_eco:
            continue

        # Shapes that differ only in how they are cut up leave the mask alone
        texts_differ = any(isinstance(shape, tuple) for shape in list(lost) + list(gained))
        if texts_differ or not (base.wiring(base_cell, key) ^ eco.wiring(eco_cell, key)).is_empty():
            changes.layer(key, name, only_base, only_eco)


def compare(base, eco):
    if base.top.name != eco.top.name:
        raise Failure(f"top cells differ: {base.top.name} and {eco.top.name}")
    if abs(base.layout.dbu - eco.layout.dbu) > 1e-12:
        raise Failure(f"database units differ: {base.layout.dbu} and {eco.layout.dbu}")

    changes = Changes()
    keys = sorted(set(base.layers) | set(eco.layers))
    for name in sorted(set(base.cells) & set(eco.cells)):
        compare_cell(base, eco, name, keys, changes)

    # Placed cells that one side lacks show up as instance changes as well
    for name in sorted(set(base.cells) - set(eco.cells)):
        if not is_via(base.cells[name]):
            changes.details.append(f"cell {name} only in base")
    for name in sorted(set(eco.cells) - set(base.cells)):
        if not is_via(eco.cells[name]):
            changes.details.append(f"cell {name} only in ECO")
    return changes


# Report

def report(args, names, changes):
    lines = [f"# Mask layers changed from {args.base} (base) to {args.eco} (ECO), "
             "written by scripts/mask_layers.py"]
    keys = sorted(changes.cells)
    if keys:
        width = max([len("# layer")] + [len(layer_label(names, key)) for key in keys])
        lines.append(f"{'# layer':<{width}}  number   only_base  only_eco  cells")
        for key in keys:
            cells = sorted(set(changes.cells[key]))
            shown = " ".join(cells[:4]) + (f" and {len(cells) - 4} more" if len(cells) > 4 else "")
            number = f"{key[0]}/{key[1]}"
            lines.append(f"{layer_label(names, key):<{width}}  {number:<7}  "
                         f"{changes.only_base[key]:>9}  {changes.only_eco[key]:>8}  {shown}")
    if changes.instances or changes.details:
        kinds = ", ".join(f"{count} {kind}" for kind, count in sorted(changes.kinds.items()) if count)
        lines.append(f"instances changed: {changes.instances} ({kinds or 'none'}), "
                     "so every layer of these cells changes too")
        for detail in changes.details[:DETAIL_LINES]:
            lines.append(f"  {detail}")
        if len(changes.details) > DETAIL_LINES:
            lines.append(f"  and {len(changes.details) - DETAIL_LINES} more")
    lines.append(f"changed layers: {len(keys)}, instances changed: {changes.instances}")
    return "\n".join(lines) + "\n"


# Test layouts

def site_width(platform):
    for path in sorted(glob.glob(os.path.join(platform, "lef", "*.lef"))):
        with open(path) as lef:
            match = re.search(r"^\s*SITE\s+(\S+)\s*$.*?SIZE\s+([\d.]+)\s+BY", lef.read(),
                              re.MULTILINE | re.DOTALL)
        if match:
            return float(match[2])
    raise Failure(f"no SITE in the LEF files of {platform}")


def small_layout(platform, cell_name="INVx1_ASAP7_75t_R"):
    library_path = os.path.join(platform, "gds", "asap7sc7p5t_28_R_220121a.gds")
    library = read_layout(library_path, one_top=False)
    source = library.cell(cell_name)
    if source is None:
        raise Failure(f"{library_path}: no cell {cell_name}")

    layout = db.Layout()
    layout.dbu = library.dbu
    inverter = layout.create_cell(cell_name)
    inverter.copy_tree(source)
    top = layout.create_cell("mask_case")
    width = inverter.bbox().width()
    for number, x in enumerate((0, width * 2)):
        names = layout.properties_id([[NAME_PROPERTY, f"u_inv{number}"]])
        top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(x, 0)), names)

    # Wires on M2 to M4 with one M2-M3 via between them (units of 0.25 nm)
    m2, v2, m3, m4 = (layout.layer(number, 0) for number in (20, 25, 30, 40))
    via = layout.create_cell(VIA_PREFIX + "VIA23")
    via.shapes(m2).insert(db.Box(-56, -36, 56, 36))
    via.shapes(v2).insert(db.Box(-36, -36, 36, 36))
    via.shapes(m3).insert(db.Box(-36, -56, 36, 56))
    top.shapes(m2).insert(db.Box(0, 1400, 3000, 1472))
    top.shapes(m3).insert(db.Box(2400, 1000, 2472, 3000))
    top.shapes(m4).insert(db.Box(0, 2800, 3000, 2896))
    top.insert(db.CellInstArray(via.cell_index(), db.Trans(2436, 1436)))
    top.shapes(layout.layer(20, 2)).insert(db.Text("out", db.Trans(1000, 1436)))
    return layout


def write_cases(args, names):
    os.makedirs(args.make_cases, exist_ok=True)
    base_path = os.path.join(args.make_cases, "base.gds")
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    if args.base:
        layout = read_layout(args.base)
    else:
        layout = small_layout(args.platform)
    layout.write(base_path, save)
    top = layout.top_cell()

    # One M4 wire below the lower left corner, clear of every shape
    m4_key = next((key for key, name in names.items() if name == "M4"), (40, 0))
    m4 = layout.layer(*m4_key)
    corner = top.bbox()
    wire = db.Box(corner.left - 4000, corner.bottom - 1000, corner.left - 1000, corner.bottom - 904)
    top.shapes(m4).insert(wire)
    layout.write(os.path.join(args.make_cases, "extra_shape.gds"), save)

    layout = read_layout(base_path)
    top = layout.top_cell()

    # The first placed cell other than a via moves right by one site
    step = round(site_width(args.platform) / layout.dbu)
    for instance in top.each_inst():
        if not is_via(instance.cell) and instance.cell.child_cells() == 0:
            instance.transform(db.Trans(step, 0))
            moved = instance.property(NAME_PROPERTY) or instance.cell.name
            break
    else:
        raise Failure(f"{base_path}: no placed cell in {top.name}")
    layout.write(os.path.join(args.make_cases, "moved.gds"), save)
    print(f"mask_layers: cases in {args.make_cases}, {moved} moved by {step} units")


def main():
    default_platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    parser = argparse.ArgumentParser(description="List the mask layers whose shapes differ between two GDS files.")
    parser.add_argument("--base", help="GDS before the change")
    parser.add_argument("--eco", help="GDS after the change")
    parser.add_argument("--out", help="list to write")
    parser.add_argument("--layers", action="append", default=[],
                        help="layer names: .lyt, .lyp or lines of NAME NUMBER/DATATYPE (the kit's by default)")
    parser.add_argument("--platform", default=default_platform, help="ASAP7 platform folder")
    parser.add_argument("--make-cases", metavar="FOLDER",
                        help="write base.gds, extra_shape.gds and moved.gds, from --base or a small layout")
    args = parser.parse_args()

    if not args.make_cases:
        if not (args.base and args.eco and args.out):
            parser.error("--base, --eco and --out are needed")
        # A stale list must never pass for this comparison
        if os.path.exists(args.out):
            os.remove(args.out)

    try:
        names = layer_names(args.layers or kit_layer_files(args.platform))
        if args.make_cases:
            write_cases(args, names)
            return 0
        text = report(args, names, compare(Side(args.base), Side(args.eco)))
    except Failure as error:
        print(f"mask_layers: {error}", file=sys.stderr)
        return 1

    os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
    with open(args.out, "w") as out:
        out.write(text)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
