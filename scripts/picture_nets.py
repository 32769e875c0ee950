#!/usr/bin/env python3
"""Picture of some nets' wires in a window of a layout."""

import argparse
import pathlib
import re
import sys

import klayout.db as db
import klayout.lay as lay

import picture_overview

LAYER_COLOURS = {"Metal1": "#1f77b4", "Metal2": "#d62728", "Metal3": "#2ca02c", "Metal4": "#ff7f0e",
                 "Metal5": "#9467bd"}
WIRE_WIDTH = 0.5
CELL_COLOUR = "#dddddd"
SPARE_COLOUR = "#d81b60"


def say(message):
    print(f"picture_nets: {message}", flush=True)


def net_wires(text, names, scale):
    """Segments of the named nets as (layer, x0, y0, x1, y1) in microns, with the names that were found."""
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END\s+NETS\b", text, re.M | re.S)
    if not section:
        raise picture_overview.PictureError("no NETS section")
    wanted = {name.replace("\\", "") for name in names}
    wires, found = [], set()
    for statement in section.group(1).split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-" or words[1].replace("\\", "") not in wanted:
            continue
        found.add(words[1].replace("\\", ""))
        for path in re.split(r"\b(?:ROUTED|NEW)\b", statement)[1:]:
            tokens = path.split()
            if not tokens:
                continue
            layer = tokens[0]
            points = []
            for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*(?:-?\d+\s*)?\)", path):
                last = points[-1] if points else (None, None)
                px = float(x) / scale if x != "*" else last[0]
                py = float(y) / scale if y != "*" else last[1]
                points.append((px, py))
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                wires.append((layer, x0, y0, x1, y1))
            if len(points) == 1:
                x, y = points[0]
                wires.append((layer, x, y, x, y))
    return wires, found


def main():
    parser = argparse.ArgumentParser(description="Picture of some nets' wires in a window of a layout.")
    parser.add_argument("def_file", type=pathlib.Path, help="the DEF")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--net", action="append", required=True, help="a net to draw")
    parser.add_argument("--window", required=True, help="x0,y0,x1,y1 in microns")
    parser.add_argument("--out", type=pathlib.Path, required=True, help="PNG to write")
    parser.add_argument("--width", type=int, default=900, help="width in pixels")
    arguments = parser.parse_args()
    try:
        x0, y0, x1, y1 = (float(value) for value in arguments.window.split(","))
        sizes = picture_overview.lef_sizes(arguments.lef)
        _, _, instances, _ = picture_overview.read_def(arguments.def_file, sizes)
        text = arguments.def_file.read_text(errors="replace")
        scale = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
        wires, found = net_wires(text, arguments.net, scale)
    except (picture_overview.PictureError, ValueError, OSError) as error:
        say(f"FAIL {error}")
        return 1
    missing = {name.replace("\\", "") for name in arguments.net} - found
    if missing:
        say(f"FAIL nets not in the DEF: {', '.join(sorted(missing))}")
        return 1

    # Draw the cells in the window, the spares apart, and the nets' wires by layer
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("nets")
    layers = {}

    def layer(name):
        if name not in layers:
            layers[name] = layout.layer(len(layers) + 1, 0, name)
        return layers[name]

    window = db.DBox(x0, y0, x1, y1)
    cells = 0
    for cell, x, y, w, h, name in instances:
        box = db.DBox(x, y, x + w, y + h)
        if not box.overlaps(window) or picture_overview.SKIPPED_CELLS.match(cell):
            continue
        kind = "spares" if picture_overview.SPARE.match(name) else "cells"
        top.shapes(layer(kind)).insert(box)
        cells += 1
    for layer_name, wx0, wy0, wx1, wy1 in wires:
        half = WIRE_WIDTH / 2
        top.shapes(layer(layer_name)).insert(db.DBox(min(wx0, wx1) - half, min(wy0, wy1) - half,
                                                     max(wx0, wx1) + half, max(wy0, wy1) + half))
    path = arguments.out.with_suffix(".oas")
    layout.write(str(path))
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.load_layout(str(path), False)
    view.clear_layers()
    styles = [("cells", CELL_COLOUR, "#bbbbbb"), ("spares", SPARE_COLOUR, SPARE_COLOUR)]
    styles += [(name, hue, hue) for name, hue in LAYER_COLOURS.items()]
    for name, fill, frame in styles:
        if name not in layers:
            continue
        node = lay.LayerProperties()
        node.source = f"{layout.get_info(layers[name]).layer}/0@{index + 1}"
        node.name = name
        node.fill_color = picture_overview.colour(fill)
        node.frame_color = picture_overview.colour(frame)
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_box(window)
    height = int(arguments.width * (y1 - y0) / (x1 - x0))
    view.save_image(str(arguments.out), arguments.width, height)
    layers_used = sorted({wire[0] for wire in wires})
    say(f"{len(found)} nets, {len(wires)} segments on {', '.join(layers_used)}, {cells} cells in the window")
    say(f"wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
