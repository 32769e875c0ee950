#!/usr/bin/env python3
"""GDS merge of the final layout."""

import argparse
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(
        description="Stream a routed DEF to GDS with the cells' and memories' own layouts in place of their LEF views.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--tech", required=True, help="the kit's KLayout technology file, for its LEF and DEF settings")
    parser.add_argument("--map", required=True, help="layer map from LEF and DEF layers to GDS layers")
    parser.add_argument("--lef", action="append", default=[], help="technology, cell and macro LEF, in that order")
    parser.add_argument("--gds", action="append", default=[], help="GDS of the cells and macros")
    parser.add_argument("--top", required=True, help="name of the top cell")
    parser.add_argument("--out", required=True, help="GDS to write")
    return parser.parse_args()


def main():
    arguments = parse_arguments()

    # Read the cells' and macros' layouts, which stand in for their LEF views
    sources = []
    for path in arguments.gds:
        source = db.Layout()
        source.read(path)
        sources.append(source)
        print(f"merge: read {path} with {source.cells()} cells")
    known_cells = {cell.name for source in sources for cell in source.each_cell()}

    # Take the kit's LEF and DEF settings, with the LEF files named here and no LEF geometry for any macro
    # LEF paths are given in full, since a technology file counts them from the DEF's folder.
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.read_lef_with_def = False
    config.lef_files = arguments.lef
    config.map_file = arguments.map
    config.macro_resolution_mode = 2
    config.macro_layouts = sources
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_blockages = False
    config.produce_obstructions = False
    config.produce_fills = False
    options.lefdef_config = config

    # Read the routed DEF
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        print(f"merge: the DEF has no cell {arguments.top}", file=sys.stderr)
        return 1
    print(f"merge: read {arguments.def_file}, {layout.cells()} cells")

    # Check that every placed cell came with a layout of its own
    missing = set()
    for instance in top.each_inst():
        name = instance.cell.name
        if name not in known_cells and not name.startswith("VIA_"):
            missing.add(name)
    if missing:
        print(f"merge: {len(missing)} cells have no GDS, such as {sorted(missing)[:5]}", file=sys.stderr)
        return 1

    # Drop the layers that carry only a name, which the GDS can't hold
    for index in list(layout.layer_indexes()):
        info = layout.get_info(index)
        if info.layer < 0:
            print(f"merge: dropped layer {info.name} without a GDS number")
            layout.delete_layer(index)

    # Copy each port label from the text datatype to the pin datatype, where the extraction reads it as a port
    text_datatype = 25
    pin_datatype = 2
    copied = 0
    for index in list(layout.layer_indexes()):
        info = layout.get_info(index)
        if info.datatype != text_datatype:
            continue
        pin_layer = layout.layer(info.layer, pin_datatype)
        for shape in top.shapes(index).each(db.Shapes.STexts):
            top.shapes(pin_layer).insert(shape.text)
            copied += 1
    print(f"merge: {copied} port labels copied to the pin datatype")

    # Write the merged layout under its top cell
    # The library and cell dates are left at zero, so that the same layout always gives the same file and its
    # checksum can be recorded at a release.
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(arguments.out, options)
    print(f"merge: wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
