#!/usr/bin/env python3
"""Overview picture of the final layout."""

import argparse
import collections
import pathlib
import re
import sys

import klayout.db as db
import klayout.lay as lay

TILE = 20.0
PIN_MARK = 48.0
SRAM = re.compile(r"^RM_IHPSG13_")
SKIPPED_CELLS = re.compile(r"^sg13g2_(fill|decap|antenna)")
SPARE = re.compile(r"^spare_(\d+)_")
SPARE_MARK = 16.0
SPARE_COLOUR = "#d81b60"

# Interface groups of the ports, in legend order
PIN_GROUPS = (
    ("object stream (obj_*)", r"^obj_", "#e8a33d"),
    ("decision port (dec_*)", r"^dec_", "#c23b8e"),
    ("APB (apb_*)", r"^apb_(?!clk$|rst_n$)", "#2f6fd6"),
    ("clocks and resets", r"^(core_clk|apb_clk|core_rst_n|apb_rst_n)$", "#d62f2f"),
    ("scan and test", r"^(scan_|test_mode$)", "#17917f"),
)

# Placement density of the standard cells, in steps of the tile's area
DENSITY_STEPS = ((0.15, "#e4f2dc"), (0.30, "#bfe0ac"), (0.45, "#8cc674"), (0.60, "#5aa447"), (9.99, "#2f7a24"))
CORE_COLOUR = "#f3f3f3"
MACRO_COLOUR = "#7d8a99"
DIE_COLOUR = "#303030"


class PictureError(Exception):
    """A DEF or LEF that can't be read, or a port in no group."""


def say(message):
    print(f"picture_overview: {message}", flush=True)


def lef_sizes(paths):
    """Width and height in microns of every macro in the LEFs."""
    sizes = {}
    for path in paths:
        if not pathlib.Path(path).is_file():
            raise PictureError(f"LEF {path} not found")
        text = pathlib.Path(path).read_text(errors="replace")
        for name, width, height in re.findall(r"^\s*MACRO\s+(\S+).*?^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    if not sizes:
        raise PictureError("the LEFs hold no macros")
    return sizes


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}\b", text, re.M | re.S)
    if not match:
        raise PictureError(f"no {name} section")
    return [statement.split() for statement in match.group(1).split(";") if statement.split()]


def read_def(path, sizes):
    """Die outline, rows, placed instances and port positions of a DEF, in microns."""
    if not path.is_file():
        raise PictureError(f"DEF {path} not found")
    text = path.read_text(errors="replace")
    scale = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = re.search(r"^DIEAREA\s+(.*?);", text, re.M | re.S)
    if not die:
        raise PictureError(f"{path}: no DIEAREA")
    points = [(float(x) / scale, float(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]

    # Rows, sized by their site
    site_heights = {name: float(height) for name, height in re.findall(r"^\s*SITE\s+(\S+).*?SIZE\s+\S+\s+BY\s+(\S+)\s*;", text, re.M | re.S)}
    rows = []
    for name, site, x, y, count, step in re.findall(r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)", text, re.M):
        rows.append((float(x) / scale, float(y) / scale, int(count) * float(step) / scale, site))
    if not rows:
        raise PictureError(f"{path}: no rows")

    # Instances
    instances = []
    for words in section(text, "COMPONENTS"):
        name, cell = words[1], words[2]
        if cell not in sizes:
            raise PictureError(f"{path}: no LEF size for {cell}")
        for key in ("PLACED", "FIXED"):
            if key in words:
                at = words.index(key)
                x, y, orient = float(words[at + 2]) / scale, float(words[at + 3]) / scale, words[at + 5]
                width, height = sizes[cell]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                instances.append((cell, x, y, width, height, name.replace("\\", "")))
                break
        else:
            raise PictureError(f"{path}: {name} is not placed")

    # Ports and the points where they are placed
    ports = []
    for words in section(text, "PINS"):
        name = words[1]
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        places = [(float(words[at + 2]) / scale, float(words[at + 3]) / scale)
                  for at, word in enumerate(words) if word in ("PLACED", "FIXED")]
        if not places:
            raise PictureError(f"{path}: port {name} is not placed")
        ports.append((name.replace("\\", ""), use, places))
    return points, rows, instances, ports


def colour(text):
    return int(text.lstrip("#"), 16)


def draw(points, rows, instances, ports, site_height, output, width, title):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("overview")
    layers = {}

    def layer(name):
        if name not in layers:
            layers[name] = layout.layer(len(layers) + 1, 0, name)
        return layers[name]

    def box(name, x0, y0, x1, y1):
        top.shapes(layer(name)).insert(db.DBox(x0, y0, x1, y1))

    # Die and core
    die = db.DPolygon([db.DPoint(x, y) for x, y in points])
    top.shapes(layer("core")).insert(db.DPolygon(die))
    for x, y, length, _ in rows:
        box("rows", x, y, x + length, y + site_height)
    top.shapes(layer("die")).insert(die)

    # Standard-cell density by tile, over the rows
    cell_area = collections.Counter()
    for cell, x, y, w, h, _ in instances:
        if SRAM.match(cell) or SKIPPED_CELLS.match(cell):
            continue
        cell_area[(int((x + w / 2) // TILE), int((y + h / 2) // TILE))] += w * h
    for (column, row), area in cell_area.items():
        share = area / (TILE * TILE)
        step = next(index for index, (limit, _) in enumerate(DENSITY_STEPS) if share < limit)
        box(f"density{step}", column * TILE, row * TILE, (column + 1) * TILE, (row + 1) * TILE)

    # Memories
    sram_count = 0
    for cell, x, y, w, h, _ in instances:
        if SRAM.match(cell):
            box("sram", x, y, x + w, y + h)
            sram_count += 1

    # Spare-cell modules, each marked by a square larger than its cells so that it shows
    modules = {}
    for cell, x, y, w, h, name in instances:
        match = SPARE.match(name)
        if match:
            x0, y0, x1, y1 = modules.get(match.group(1), (x, y, x + w, y + h))
            modules[match.group(1)] = (min(x0, x), min(y0, y), max(x1, x + w), max(y1, y + h))
    for x0, y0, x1, y1 in modules.values():
        cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
        box("spares", cx - SPARE_MARK, cy - SPARE_MARK, cx + SPARE_MARK, cy + SPARE_MARK)

    # Ports, marked larger than their shapes so that they show
    counts = collections.Counter()
    unknown = []
    for name, use, places in ports:
        if use in ("POWER", "GROUND"):
            continue
        group = next((index for index, (_, pattern, _) in enumerate(PIN_GROUPS) if re.search(pattern, name)), None)
        if group is None:
            unknown.append(name)
            continue
        counts[group] += 1
        for x, y in places:
            box(f"pins{group}", x - PIN_MARK / 2, y - PIN_MARK / 2, x + PIN_MARK / 2, y + PIN_MARK / 2)
    if unknown:
        raise PictureError(f"ports in no group: {', '.join(unknown[:10])}")

    # Legend to the right of the die
    bbox = die.bbox()
    scale = bbox.height() / 2200.0
    legend_x = bbox.right + 80 * scale
    entries = [(title, None, None)] if title else []
    entries += [("SRAM macros", "sram", MACRO_COLOUR)]
    if modules:
        entries += [(f"spare-cell modules ({len(modules)})", "spares", SPARE_COLOUR)]
    entries += [(f"{label} ({counts[index]})", f"pins{index}", hue) for index, (label, _, hue) in enumerate(PIN_GROUPS)]
    entries += [("cell area per 20 um tile:", None, None)]
    lower = 0.0
    for index, (limit, hue) in enumerate(DENSITY_STEPS):
        upper_text = f"{limit * 100:.0f}%" if limit < 1 else ""
        label = f"{lower * 100:.0f}% to {upper_text}" if upper_text else f"over {lower * 100:.0f}%"
        entries.append((f"  {label}", f"density{index}", hue))
        lower = limit
    # Draw the labels as polygons, since the view's own text fonts are hard to read
    font = db.TextGenerator.default_generator()
    text_size = 34 * scale
    line = 70 * scale
    y = bbox.top - 40 * scale
    for label, name, hue in entries:
        if name:
            box(name, legend_x, y - 40 * scale, legend_x + 40 * scale, y)
        glyphs = font.text(label, layout.dbu, text_size / font.dheight())
        offset = db.Vector(round((legend_x + (60 if name else 0) * scale) / layout.dbu), round((y - 20 * scale - text_size / 2) / layout.dbu))
        top.shapes(layer("legend_text")).insert(glyphs.moved(offset))
        y -= line

    # Draw
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout(_write(layout, output), False)
    view.clear_layers()
    styles = [("core", CORE_COLOUR, CORE_COLOUR, 0), ("rows", "#e6e6e6", "#e6e6e6", 0)]
    styles += [(f"density{step}", hue, hue, 0) for step, (_, hue) in enumerate(DENSITY_STEPS)]
    styles += [("sram", MACRO_COLOUR, "#4a5563", 1), ("spares", SPARE_COLOUR, SPARE_COLOUR, 0)]
    styles += [(f"pins{group}", hue, hue, 0) for group, (_, _, hue) in enumerate(PIN_GROUPS)]
    styles += [("die", None, DIE_COLOUR, 2), ("legend_text", "#202020", "#202020", 0)]
    for name, fill, frame, frame_width in styles:
        if name not in layers:
            continue
        node = lay.LayerProperties()
        node.source = f"{layout.get_info(layers[name]).layer}/0@{index + 1}"
        node.name = name
        if fill:
            node.fill_color = colour(fill)
            node.dither_pattern = 0
        else:
            node.dither_pattern = 1
        node.frame_color = colour(frame)
        node.width = frame_width
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    margin = 30 * scale
    view.zoom_box(db.DBox(bbox.left - margin, bbox.bottom - margin, legend_x + 900 * scale, bbox.top + margin))
    height = int(width * (bbox.height() + 2 * margin) / (legend_x + 900 * scale - bbox.left + margin))
    view.save_image(str(output), width, height)
    return sram_count, counts


def _write(layout, output):
    """Store the drawing beside the picture, since the view loads layouts from files."""
    path = output.with_suffix(".oas")
    layout.write(str(path))
    return str(path)


def main():
    parser = argparse.ArgumentParser(description="Picture of a layout's macros, cell density and ports by interface.")
    parser.add_argument("def_file", type=pathlib.Path, help="the final DEF")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--out", type=pathlib.Path, required=True, help="PNG to write")
    parser.add_argument("--width", type=int, default=1000, help="width in pixels")
    parser.add_argument("--name", help="run that made the layout, named in the legend")
    arguments = parser.parse_args()
    try:
        say(f"reading {arguments.def_file}")
        sizes = lef_sizes(arguments.lef)
        points, rows, instances, ports = read_def(arguments.def_file, sizes)
        site_heights = {name: float(height) for name, height in
                        re.findall(r"^\s*SITE\s+(\S+)\s.*?SIZE\s+\S+\s+BY\s+(\S+)\s*;", "\n".join(pathlib.Path(path).read_text(errors="replace") for path in arguments.lef), re.M | re.S)}
        site = rows[0][3]
        if site not in site_heights:
            raise PictureError(f"no LEF size for site {site}")
        arguments.out.parent.mkdir(parents=True, exist_ok=True)
        sram_count, counts = draw(points, rows, instances, ports, site_heights[site], arguments.out, arguments.width,
                                   f"{arguments.def_file.stem}.def of run {arguments.name}" if arguments.name else "")
    except PictureError as error:
        say(f"ERROR {error}")
        say("FAIL no picture")
        return 1
    say(f"{len(instances)} instances, {sram_count} SRAMs, ports by group: {', '.join(f'{PIN_GROUPS[group][0]} {count}' for group, count in sorted(counts.items()))}")
    say(f"wrote {arguments.out}" + (f" of run {arguments.name}" if arguments.name else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
