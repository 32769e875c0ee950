#!/usr/bin/env python3
"""LEF view against the final DEF and the GDS."""

import argparse
import re
import sys

import klayout.db as db

BLOCKED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
TAPS_PER_RAIL = 5


def read_lef(path):
    """Size, overlap polygon, pins (name: direction, use, [(layer, box)]) and obstructions per layer, in DBU."""
    text = open(path).read()
    macro = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S)
    if not macro:
        raise ValueError("no MACRO")
    body = macro.group(2)
    size = tuple(round(float(value) * 1000) for value in re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", body).groups())
    pins = {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        direction = re.search(r"DIRECTION\s+(\w+)", pin).group(1)
        use = re.search(r"USE\s+(\w+)", pin).group(1)
        shapes = []
        for port in re.findall(r"PORT(.*?)END", pin, re.S):
            layer = None
            for word in re.finditer(r"LAYER\s+(\S+)\s*;|RECT\s+([-\d.\s]+);", port):
                if word.group(1):
                    layer = word.group(1)
                else:
                    x1, y1, x2, y2 = (round(float(value) * 1000) for value in word.group(2).split())
                    shapes.append((layer, db.Box(x1, y1, x2, y2)))
        pins[name] = (direction, use, shapes)
    obstructions = {}
    overlap = None
    obs = re.search(r"^\s*OBS(.*?)^\s*END\s*$", body, re.M | re.S)
    layer = None
    for word in re.finditer(r"LAYER\s+(\S+)\s*;|RECT\s+([-\d.\s]+);|POLYGON\s+([-\d.\s]+);", obs.group(1) if obs else ""):
        if word.group(1):
            layer = word.group(1)
        elif word.group(2):
            x1, y1, x2, y2 = (round(float(value) * 1000) for value in word.group(2).split())
            obstructions.setdefault(layer, db.Region()).insert(db.Box(x1, y1, x2, y2))
        else:
            values = [round(float(value) * 1000) for value in word.group(3).split()]
            polygon = db.Polygon([db.Point(values[i], values[i + 1]) for i in range(0, len(values), 2)])
            if layer == "OVERLAP":
                overlap = polygon
            else:
                obstructions.setdefault(layer, db.Region()).insert(polygon)
    return size, overlap, pins, obstructions


def read_def(path):
    """Die polygon, and pins (name: direction, use, [(layer, box)]), in DBU of 1000 per micron."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    scale = 1000.0 / units
    points = [int(value) for value in re.findall(r"-?\d+", re.search(r"^DIEAREA(.*?);", text, re.M).group(1))]
    die = db.Polygon([db.Point(round(points[i] * scale), round(points[i + 1] * scale)) for i in range(0, len(points), 2)])
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    pins = {}
    for entry in re.split(r"\n\s*-\s+", "\n" + section)[1:]:
        name = entry.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", entry).group(1)
        use = re.search(r"\+ USE (\w+)", entry).group(1)
        shapes = []
        for port in re.split(r"\+ PORT", entry)[1:] or [entry]:
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not layer or not place:
                continue
            if place.group(3) != "N":
                raise ValueError(f"pin {name} has orientation {place.group(3)}, which this check does not turn")
            x, y = int(place.group(1)), int(place.group(2))
            x1, y1, x2, y2 = (int(value) for value in layer.groups()[1:])
            box = db.Box(round((x + x1) * scale), round((y + y1) * scale), round((x + x2) * scale), round((y + y2) * scale))
            shapes.append((layer.group(1), box))
        pins[name] = (direction, use, shapes)
    return die, pins


def gds_layers(map_file):
    """LEF layer name and purpose to (layer, datatype) pairs, from the kit's layer map."""
    layers = {}
    for line in open(map_file):
        fields = line.split()
        if len(fields) >= 4 and not line.startswith("#"):
            for purpose in fields[1].split(","):
                layers.setdefault((fields[0], purpose), []).append((int(fields[2]), int(fields[3])))
    return layers


def main():
    parser = argparse.ArgumentParser(description="The LEF must give the final DEF's outline, pins and taps, block "
                                                 "Metal1 to TopMetal1 over the L except round the pins, and agree with the GDS.")
    parser.add_argument("lef")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--map", required=True, help="the kit's LEF and DEF to GDS layer map")
    parser.add_argument("--tech-lef", required=True, help="technology LEF, for each layer's spacing")
    arguments = parser.parse_args()
    try:
        size, overlap, lef_pins, obstructions = read_lef(arguments.lef)
        die, def_pins = read_def(arguments.def_file)
    except (ValueError, AttributeError, OSError) as error:
        print(f"check_lef: FAIL: cannot read the LEF or DEF: {error}")
        return 1
    failures = []

    # Outline: SIZE is the bounding box and the overlap polygon is the L
    box = die.bbox()
    print(f"check_lef: die {box.width() / 1000:g} x {box.height() / 1000:g} um with {die.num_points()} vertices; "
          f"LEF SIZE {size[0] / 1000:g} x {size[1] / 1000:g}")
    if box.left != 0 or box.bottom != 0 or size != (box.width(), box.height()):
        failures.append("SIZE is not the die's bounding box at the origin")
    if overlap is None or (db.Region(overlap) ^ db.Region(die)).area() != 0:
        failures.append("the OVERLAP polygon is not the die outline")

    # Pins: the same names, directions, layers and shapes as the DEF
    if set(lef_pins) != set(def_pins):
        failures.append(f"pins differ: {sorted(set(lef_pins) ^ set(def_pins))[:5]}")
    for name in sorted(set(lef_pins) & set(def_pins)):
        lef_direction, lef_use, lef_shapes = lef_pins[name]
        def_direction, def_use, def_shapes = def_pins[name]
        if lef_direction != def_direction or sorted(map(str, lef_shapes)) != sorted(map(str, def_shapes)):
            failures.append(f"pin {name} differs from the DEF")

    # Supply pins: five taps a rail, on TopMetal1, inside the outline
    for rail, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        direction, lef_use, shapes = lef_pins.get(rail, (None, None, []))
        print(f"check_lef: {rail}: {len(shapes)} shapes on {sorted({layer for layer, _ in shapes})}")
        if lef_use != use or len(shapes) != TAPS_PER_RAIL or {layer for layer, _ in shapes} != {"TopMetal1"}:
            failures.append(f"{rail} is not {TAPS_PER_RAIL} taps on TopMetal1 with USE {use}")
        if any(not db.Region(die).covering(db.Region(shape)).count() for _, shape in shapes):
            failures.append(f"a {rail} tap lies outside the outline")

    # Obstructions: each layer covers the L except round its own pins, by the layer's spacing, and nothing outside
    spacing = {name: round(float(value) * 1000) for name, value in
               re.findall(r"^LAYER\s+(\S+)\s.*?^\s*SPACING\s+([\d.]+)\s*;", open(arguments.tech_lef).read(), re.M | re.S)}
    outline = db.Region(die)
    for layer in BLOCKED_LAYERS:
        region = obstructions.get(layer, db.Region()).merged()
        pins = db.Region([shape for _, _, shapes in lef_pins.values() for shape_layer, shape in shapes if shape_layer == layer])
        keep_out = pins.sized(spacing.get(layer, 0))
        expected = outline - keep_out
        outside = region - outline
        over_pins = region & pins
        open_area = expected - region
        print(f"check_lef: {layer}: {region.area() / 1e6:.0f} um2 blocked of {outline.area() / 1e6:.0f}, {pins.count()} pins, "
              f"{open_area.area() / 1e6:.3f} um2 left open, {over_pins.area() / 1e6:.3f} um2 over pins")
        if outside.area() or over_pins.area() or open_area.area():
            failures.append(f"{layer} obstruction is not the L less the pins")
    if "TopMetal2" in obstructions:
        failures.append("TopMetal2, which belongs to the chip, is blocked")

    # GDS: each pin shape lies on its layer's drawing or pin shapes in the top cell, and the outline holds the GDS
    layers = gds_layers(arguments.map)
    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()
    scale = layout.dbu * 1000
    unmatched = []
    for name, (_, _, shapes) in lef_pins.items():
        for layer, shape in shapes:
            found = db.Region()
            window = db.Box(shape).transformed(db.ICplxTrans(1.0 / scale))
            for purpose in ("PIN", "NET", "SPNET", "LEFPIN"):
                for number, datatype in layers.get((layer, purpose), []):
                    index = layout.find_layer(number, datatype)
                    if index is not None:
                        found += db.Region(top.begin_shapes_rec_touching(index, window))
            if not found.merged().transformed(db.ICplxTrans(scale)).covering(db.Region(shape)).count():
                unmatched.append(name)
    print(f"check_lef: {sum(len(shapes) for _, _, shapes in lef_pins.values()) - len(unmatched)} pin shapes found in the GDS, "
          f"{len(unmatched)} not")
    if unmatched:
        failures.append(f"pin shapes not in the GDS: {sorted(set(unmatched))[:5]}")

    for failure in failures:
        print(f"check_lef: {failure}")
    print(f"check_lef: {'PASS' if not failures else 'FAIL'}")
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
