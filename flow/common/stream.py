#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the cells' own layouts kept as instances."""

import argparse
import fnmatch
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def lefdef_options(technology, lefs):
    """Reader options for LEF and DEF, with the platform's layer map."""
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    settings = ElementTree.parse(technology).getroot().find("reader-options/lefdef")
    entries = re.findall(r"'([^']*)'", settings.findtext("layer-map"))
    config.layer_map = db.LayerMap.from_string("\n".join(entries))
    config.dbu = float(settings.findtext("dbu"))
    config.read_all_layers = True
    config.produce_net_names = True
    config.produce_inst_names = True
    config.produce_via_geometry = True
    config.via_geometry_datatype = 0
    config.produce_pins = True
    config.pins_suffix = ".PIN"
    config.pins_datatype = 251
    config.produce_labels = True
    config.labels_suffix = ".LABEL"
    config.labels_datatype = 2
    config.produce_routing = True
    config.routing_datatype = 0
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_cell_outlines = True
    config.cell_outline_layer = "DIEAREA"
    # The reader takes relative LEF paths from the DEF's folder
    config.lef_files = [os.path.abspath(path) for path in lefs]
    return options


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("definition", help="routed DEF")
    parser.add_argument("output", help="GDS to write")
    parser.add_argument("--technology", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then the cells'")
    parser.add_argument("--gds", action="append", default=[],
                        help="layouts of the cells, blocks first and the library last")
    parser.add_argument("--allow-empty", action="append", default=[],
                        help="cells, by glob pattern, that may stay without a layout")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.definition, lefdef_options(args.technology, args.lef))
    top = layout.top_cell()

    # Cells that have a layout of their own, or may stay without one, are
    # emptied of their LEF view and filled from the layouts. A later file
    # replaces what an earlier one gave a cell, so a block's copy of a
    # library cell gives way to the library's own.
    drawn = set()
    for path in args.gds:
        source = db.Layout()
        source.read(path)
        drawn.update(cell.name for cell in source.each_cell())
    placed = {layout.cell(index).name for index in top.called_cells()}
    allowed = {name for name in placed
               if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.allow_empty)}
    for name in placed & (drawn | allowed):
        layout.cell(name).clear()
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
    for path in args.gds:
        layout.read(path, options)

    # Library cells that nothing places
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.delete_cell_rec(cell.cell_index())

    empty = sorted(name for name in placed - allowed
                   if layout.cell(name).is_empty() and layout.cell(name).child_cells() == 0)
    if empty:
        print(f"stream: {len(empty)} cells have no layout, such as {empty[:5]}", file=sys.stderr)
        return 1

    # No time stamps, so that the same layout gives the same file
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.output, save)
    print(f"stream: {top.name} with {len(placed)} cells written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
