#!/usr/bin/env python3
"""Layers (masks) in which a patched GDS differs from its base GDS.

Both layouts are flattened from the top cell, layer by layer, and compared by XOR, so a difference anywhere in the
hierarchy counts, whether it lies in the top cell's wires, in a via cell or in where a cell instance stands. Layer
names come from the kit's layer map of the platform (the drawing purpose of each layer that the map names; other
purposes are reported with their number). The script reports; it judges nothing, and it exits 1 only when it cannot
read its inputs or, with --changed, when the changed layers are not those given.
"""

import argparse
import pathlib
import sys


def read_map(path):
    """(layer, datatype) to a name, from the kit's layer map: the layer's name, and the map's purposes for a datatype
    other than 0."""
    names = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) != 4 or line.startswith("#") or not fields[2].isdigit() or not fields[3].isdigit():
            continue
        name, purposes, number, datatype = fields[0], fields[1], int(fields[2]), int(fields[3])
        if name == "NAME":
            continue
        names.setdefault((number, datatype), name if datatype == 0 else f"{name} ({purposes.lower()})")
    return names


def main():
    parser = argparse.ArgumentParser(description="Report the layers in which a patched GDS differs from its base.")
    parser.add_argument("base", help="GDS of the base")
    parser.add_argument("patched", help="GDS of the patched layout")
    parser.add_argument("--top", required=True, help="top cell of both")
    parser.add_argument("--map", required=True, help="the kit's layer map")
    parser.add_argument("--changed", help="comma-separated layer names expected to change; any other outcome exits 1")
    arguments = parser.parse_args()
    base_path, patched_path, map_path = map(pathlib.Path, (arguments.base, arguments.patched, arguments.map))
    for path in (base_path, patched_path, map_path):
        if not path.is_file():
            print(f"gds_mask_diff: FAIL: {path} is missing")
            return 1

    import klayout.db as db
    names = read_map(map_path)
    layouts = []
    for path in (base_path, patched_path):
        layout = db.Layout()
        layout.read(str(path))
        top = layout.cell(arguments.top)
        if top is None:
            print(f"gds_mask_diff: FAIL: {path} has no cell {arguments.top}")
            return 1
        layouts.append((layout, top))
        print(f"gds_mask_diff: read {path}: {layout.cells()} cells, database unit {layout.dbu} um")
    if layouts[0][0].dbu != layouts[1][0].dbu:
        print("gds_mask_diff: FAIL: the two files have different database units")
        return 1
    dbu = layouts[0][0].dbu

    # Every layer that either file holds
    keys = set()
    for layout, _ in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))

    store = db.DeepShapeStore()
    store.threads = 1
    changed = []
    print(f"gds_mask_diff: {'layer':28} {'base shapes':>12} {'patched shapes':>15} {'XOR area um2':>13}  state")
    for number, datatype in sorted(keys):
        regions = []
        counts = []
        for layout, top in layouts:
            index = layout.find_layer(number, datatype)
            if index is None:
                regions.append(db.Region())
                counts.append(0)
                continue
            iterator = top.begin_shapes_rec(index)
            regions.append(db.Region(iterator, store))
            counts.append(regions[-1].count())
        difference = regions[0] ^ regions[1]
        area = difference.area() * dbu * dbu
        name = names.get((number, datatype), f"{number}/{datatype}")
        state = "changed" if not difference.is_empty() else "same"
        if state == "changed":
            changed.append(name)
        print(f"gds_mask_diff: {name:28} {counts[0]:12d} {counts[1]:15d} {area:13.3f}  {state}")
    print(f"gds_mask_diff: {len(changed)} of {len(keys)} layers changed: {', '.join(changed) if changed else 'none'}")
    if arguments.changed is not None:
        expected = [name.strip() for name in arguments.changed.split(",") if name.strip()]
        if sorted(expected) != sorted(changed):
            print(f"gds_mask_diff: FAIL: expected {', '.join(expected) or 'none'} to change")
            return 1
        print("gds_mask_diff: PASS: the changed layers are the expected ones")
    return 0


if __name__ == "__main__":
    sys.exit(main())
