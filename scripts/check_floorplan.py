#!/usr/bin/env python3
"""Floorplan and scan check of a placed layout."""

import argparse
import os
import pathlib
import re
import sys

import design_json

ROOT = pathlib.Path(__file__).resolve().parent.parent

# Ports by edge, as the floorplan puts them
NOTCH_PORTS = re.compile(r"^(obj_\w+|core_clk)(\[\d+\])?$")
SOUTH_PORTS = re.compile(r"^dec_\w+(\[\d+\])?$")
WEST_PORTS = re.compile(r"^(apb_\w+|core_rst_n|test_mode|scan_en|scan_in|scan_out)(\[\d+\])?$")

# Tolerances in microns; pins on the notch's edges stand just inside them
EDGE_TOLERANCE = 1.0
NOTCH_PORT_REACH = 200.0
SOUTH_PORT_REACH = 200.0
FILL_PREFIX = "sg13g2_fill_"
UTILIZATION_BAND = 0.05

# The link receiver bank's notch in the core, the same in both parts; the rows stand on the site grid
NOTCH_SIDE = 1040.0
NOTCH_TOLERANCE = 5.0

# Taps at the quarter points of the west leg's north edge and of the south edge, and one at the inner corner
# The VDD and VSS taps of one place stand 15 um either side of its point.
QUARTER_POINTS = (0.25, 0.75)
TAP_TOLERANCE = 20.0
TAP_DEPTH = 60.0

# Parameter SRAMs: four in each arm's stack, a fifth in the corner square, two units to each
PARAMETER_RAM = re.compile(r"^(u_cluster[01])[./]parameter_rams\\?\[(\d+)\\?\]")
ARM_PARAMETERS = 4
UNITS_PER_PARAMETER_RAM = 2

ALLOWED_ORIENTATIONS = {"N": "R0", "FS": "MX", "FN": "MY", "S": "R180"}
BUFFER_PATTERN = re.compile(r"^sg13g2_(buf|inv|dlygate)\w*$")
TIE_PATTERN = re.compile(r"^sg13g2_tie(hi|lo)$")
CORE_CHAINS = 8
APB_CHAIN = 8


class Check:
    """Collect verdicts and print them as they come."""

    def __init__(self):
        self.failed = []

    def verdict(self, name, passed, detail):
        print(f"check_floorplan: {name}: {'PASS' if passed else 'FAIL'} {detail}")
        if not passed:
            self.failed.append(name)


def flow_settings(flow_dir):
    """Read the plain 'set NAME VALUE' lines of the flow's Tcl files."""
    settings = {}
    for name in ("setup.tcl", "floorplan.tcl", "place.tcl"):
        text = (flow_dir / name).read_text()
        for match in re.finditer(r"^set (\w+) (\{[^}]*\}|\S+)\s*$", text, re.M):
            settings[match.group(1)] = match.group(2).strip("{}").split()
    return settings


def lef_sizes(paths):
    """Size of each macro in the LEF files, in microns."""
    sizes = {}
    for path in paths:
        text = pathlib.Path(path).read_text()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", match.group(2))
            block = re.search(r"CLASS\s+BLOCK", match.group(2))
            sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)), bool(block))
    return sizes


def lef_sites(paths):
    """Width and height of each site in the LEF files, in microns."""
    sites = {}
    for path in paths:
        text = pathlib.Path(path).read_text()
        for match in re.finditer(r"^SITE\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", match.group(2))
            if size:
                sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sites


def lef_pin_centres(paths):
    """Centre of the first shape of each pin of each macro in the LEF files, in microns from its origin."""
    centres = {}
    for path in paths:
        text = pathlib.Path(path).read_text()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1\s*$", match.group(2), re.M | re.S):
                rect = re.search(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", pin.group(2))
                if rect:
                    x0, y0, x1, y1 = (float(rect.group(i)) for i in range(1, 5))
                    centres[(match.group(1), pin.group(1))] = ((x0 + x1) / 2, (y0 + y1) / 2)
    return centres


def pin_place(component, pin, sizes, centres):
    """Place of a cell's pin in the layout, in microns, or None where a view lacks it."""
    master, x, y, orientation = component
    if x is None or master not in sizes or (master, pin) not in centres:
        return None
    width, height, _ = sizes[master]
    px, py = centres[(master, pin)]
    flipped = {"N": (px, py), "S": (width - px, height - py), "FN": (width - px, py), "FS": (px, height - py)}
    if orientation not in flipped:
        return None
    px, py = flipped[orientation]
    return x + px, y + py


def check_ties(components, nets, sizes, centres, fanout_bound, distance_bound):
    """Faults of the tie cells' nets: too many inputs, an input too far, or a place that can't be found."""
    faults = []
    ties = 0
    inputs = 0
    worst = 0.0
    for name, pins in nets.items():
        drivers = [(cell, pin) for cell, pin in pins if cell in components and TIE_PATTERN.match(components[cell][0])]
        if not drivers:
            continue
        ties += 1
        cell, pin = drivers[0]
        loads = [(c, p) for c, p in pins if (c, p) not in drivers]
        inputs += len(loads)
        if len(drivers) > 1 or any(c == "PIN" for c, _ in loads):
            faults.append(f"{name}: tie net with {len(drivers)} ties or a port")
            continue
        if len(loads) > fanout_bound:
            faults.append(f"{name}: {len(loads)} inputs on {cell}, bound {fanout_bound}")
        tie_place = pin_place(components[cell], pin, sizes, centres)
        for load_cell, load_pin in loads:
            place = pin_place(components[load_cell], load_pin, sizes, centres) if load_cell in components else None
            if tie_place is None or place is None:
                faults.append(f"{name}: no place for {cell}/{pin} or {load_cell}/{load_pin}")
                continue
            distance = abs(place[0] - tie_place[0]) + abs(place[1] - tie_place[1])
            worst = max(worst, distance)
            if distance > distance_bound:
                faults.append(f"{name}: {load_cell}/{load_pin} {distance:.1f} um from {cell}, bound {distance_bound:g} um")
    return ties, inputs, worst, faults


def section(text, name):
    """Body of one DEF section, or an empty string."""
    match = re.search(rf"^{name}\b.*?;(.*?)^END {name}", text, re.M | re.S)
    return match.group(1) if match else ""


def read_def(path):
    """The parts of a DEF that the checks need, in microns; each row as its site, origin and span."""
    text = pathlib.Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"^DIEAREA(.*?);", text, re.M).group(1)
    points = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die)]
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y = int(match.group(2)) / units, int(match.group(3)) / units
        count_x, count_y = int(match.group(4)), int(match.group(5))
        step_x, step_y = int(match.group(6)) / units, int(match.group(7)) / units
        rows.append((match.group(1), x, y, (count_x - 1) * step_x, (count_y - 1) * step_y))
    components = {}
    for block in section(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)", block)
        if not match:
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", block)
        if place:
            components[match.group(1)] = (match.group(2), int(place.group(1)) / units, int(place.group(2)) / units, place.group(3))
        else:
            components[match.group(1)] = (match.group(2), None, None, None)
    pins = {}
    for block in section(text, "PINS").split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", block)
        if not name:
            continue
        ports = []
        for port in re.split(r"\+ PORT", block):
            shape = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            place = re.search(r"\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            if shape and place:
                px, py = int(place.group(1)), int(place.group(2))
                box = [int(shape.group(i)) for i in range(2, 6)]
                ports.append((shape.group(1), ((px + box[0]) / units, (py + box[1]) / units,
                                               (px + box[2]) / units, (py + box[3]) / units)))
        use = re.search(r"\+\s+USE\s+(\S+)", block)
        pins[name.group(1)] = (use.group(1) if use else "SIGNAL", ports)
    nets = {}
    wires = []
    for kind in ("NETS", "SPECIALNETS"):
        for block in section(text, kind).split(";"):
            name = re.search(r"-\s+(\S+)", block)
            if not name:
                continue
            if kind == "NETS":
                nets[name.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", block.split("+")[0])
            for segment in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER)\s+", block)[1:]:
                layer = segment.split()[0]
                last = None
                for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", segment):
                    x = last[0] if x == "*" else int(x) / units
                    y = last[1] if y == "*" else int(y) / units
                    wires.append((kind, name.group(1), layer, x, y))
                    last = (x, y)
    return points, rows, components, pins, nets, wires


def row_boxes(rows, sites):
    """Box of each row, a site high, and the sites that no view sizes."""
    boxes = []
    unknown = sorted({site for site, *_ in rows if site not in sites})
    for site, x, y, span_x, span_y in rows:
        if site in sites:
            width, height = sites[site]
            boxes.append((x, y, x + span_x + width, y + span_y + height))
    return boxes, unknown


class Outline:
    """The die's L with its notch, and the core L that the rows cover, in microns."""

    def __init__(self, points, rows):
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        self.die = (min(xs), min(ys), max(xs), max(ys)) if points else (0.0, 0.0, 0.0, 0.0)
        die_x0, die_y0, die_x1, die_y1 = self.die
        self.faults = []
        self.notch = None
        self.core = None

        # Find the notch: the one vertex inside the die's box, and the box's corner that the die leaves out
        inner = [(x, y) for x, y in points if die_x0 < x < die_x1 and die_y0 < y < die_y1]
        left_out = [corner for corner in ((die_x0, die_y0), (die_x1, die_y0), (die_x1, die_y1), (die_x0, die_y1))
                    if corner not in points]
        square_turns = all(a[0] == b[0] or a[1] == b[1] for a, b in zip(points, points[1:] + points[:1]))
        if len(points) != 6 or not square_turns or len(inner) != 1:
            self.faults.append(f"die of {len(points)} vertices, {len(inner)} of them inside its box, is no L")
        elif left_out != [(die_x1, die_y1)]:
            self.faults.append(f"the die's notch is not at its north-east corner but at {left_out}")
        else:
            self.notch = inner[0]

        # Take the core L from the rows, with its inner corner at the top of the rows that reach into the east arm
        # and the east end of the rows above it
        if not rows:
            self.faults.append("the layout has no rows")
        elif self.notch:
            notch_x, _ = self.notch
            self.core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
            east = [r[3] for r in rows if r[2] > notch_x]
            self.corner_y = max(east) if east else self.core[1]
            north = [r[2] for r in rows if r[1] >= self.corner_y]
            self.corner_x = max(north) if north else self.core[0]
            if not east or not north:
                self.faults.append("no rows reach into the east arm or above it")
                self.core = None

    def broken(self):
        """True where the die or the rows give no L, so that nothing else can be judged."""
        return self.notch is None or self.core is None

    def notch_size(self):
        """Width and height of the core's notch."""
        return self.core[2] - self.corner_x, self.core[3] - self.corner_y

    def tap_places(self):
        """Tap places: the quarter points of the west leg's north edge and of the south edge, and the inner corner."""
        core_x0, _, core_x1, _ = self.core
        north = [("north", core_x0 + f * (self.corner_x - core_x0)) for f in QUARTER_POINTS]
        south = [("south", core_x0 + f * (core_x1 - core_x0)) for f in QUARTER_POINTS]
        return north + south + [("corner", self.notch[0])]


def overlap(first, second):
    """True where two boxes share area."""
    return min(first[2], second[2]) - max(first[0], second[0]) > 0.01 and min(first[3], second[3]) - max(first[1], second[1]) > 0.01


def check_pins(pins, shape):
    """Signal pins and the ones off their edge: objects and core clock on the notch, decisions south, the rest west."""
    die_x0, die_y0, die_x1, die_y1 = shape.die
    notch_x, notch_y = shape.notch
    misplaced = []
    signal_pins = {n: p for n, p in pins.items() if p[0] not in ("POWER", "GROUND")}
    for name, (_, ports) in sorted(signal_pins.items()):
        if not ports:
            misplaced.append(f"{name} unplaced")
            continue
        layer, (x0, y0, x1, y1) = ports[0]
        on_vertical_notch = abs(x1 - notch_x) <= EDGE_TOLERANCE and notch_y <= y0 and y1 <= die_y1
        on_horizontal_notch = abs(y1 - notch_y) <= EDGE_TOLERANCE and notch_x <= x0 and x1 <= die_x1
        reach = max(x0 - notch_x, y0 - notch_y)
        if NOTCH_PORTS.match(name):
            good = (on_vertical_notch or on_horizontal_notch) and reach <= NOTCH_PORT_REACH
        elif SOUTH_PORTS.match(name):
            good = y0 - die_y0 <= EDGE_TOLERANCE and abs(0.5 * (x0 + x1) - shape.corner_x) <= SOUTH_PORT_REACH
        elif WEST_PORTS.match(name):
            good = x0 - die_x0 <= EDGE_TOLERANCE and die_y0 <= y0 and y1 <= die_y1
        else:
            good = False
        if not good:
            misplaced.append(f"{name} at ({x0:.1f}, {y0:.1f})")
    return signal_pins, misplaced


def check_taps(pins, shape):
    """Faults of the supply taps: each rail's five on TopMetal1, exactly one at each tap place."""
    _, die_y0, _, die_y1 = shape.die
    notch_x, notch_y = shape.notch
    places = shape.tap_places()
    faults = []
    for rail, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        ports = pins.get(rail, (use, []))[1]
        if len(ports) != len(places):
            faults.append(f"{rail} has {len(ports)} taps")
        found = [0] * len(places)
        for layer, (x0, y0, x1, y1) in ports:
            if layer != "TopMetal1":
                faults.append(f"{rail} tap on {layer}")
            centre_x = 0.5 * (x0 + x1)
            placed = False
            for index, (edge, x) in enumerate(places):
                if edge == "north":
                    near = die_y1 - y1 <= TAP_DEPTH and abs(centre_x - x) <= TAP_TOLERANCE
                elif edge == "south":
                    near = y0 - die_y0 <= TAP_DEPTH and abs(centre_x - x) <= TAP_TOLERANCE
                else:
                    near = 0 <= notch_x - x1 <= TAP_DEPTH and 0 <= notch_y - y1 <= TAP_DEPTH
                if near:
                    placed = True
                    found[index] += 1
            if not placed:
                faults.append(f"{rail} tap at ({x0:.1f}, {y0:.1f}) is at no tap place")
        for (edge, x), count in zip(places, found):
            if count != 1 and ports:
                faults.append(f"{rail} has {count} taps at the {edge} place" + (f" x {x:.1f}" if edge != "corner" else ""))
    return places, faults


def check_macros(components, sizes, shape, units):
    """Macros and their faults: turned, outside their region, a fifth parameter SRAM in the band, or a count off."""
    core_x0, core_y0, core_x1, core_y1 = shape.core
    corner_x, corner_y = shape.corner_x, shape.corner_y
    corner_square = (core_x0, core_y0, corner_x, corner_y)
    regions = {"u_seq": ("corner square", corner_square),
               "u_cluster0": ("north arm", (core_x0, corner_y, corner_x, core_y1)),
               "u_cluster1": ("east arm", (corner_x, core_y0, core_x1, corner_y))}
    faults = []
    macros = {n: c for n, c in components.items() if c[0] in sizes and sizes[c[0]][2]}

    # Measure each macro as placed
    boxes = {}
    for name, (master, x, y, orientation) in sorted(macros.items()):
        if x is None:
            faults.append(f"{name} unplaced")
            continue
        w, h, _ = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            w, h = h, w
        if orientation not in ALLOWED_ORIENTATIONS:
            faults.append(f"{name} turned {orientation}")
        boxes[name] = (x, y, x + w, y + h)

    # Bound the band that the register file and crossbars keep: above the instruction SRAM, over its width,
    # up to the corner
    instruction = [name for name in boxes if name.startswith(("u_seq.", "u_seq/"))]
    band = None
    if len(instruction) == 1:
        x0, _, x1, y1 = boxes[instruction[0]]
        band = (x0, y1, x1, corner_y)
    else:
        faults.append(f"{len(instruction)} instruction SRAMs under u_seq, not one")

    # Hold each macro to its region, and each cluster's fifth parameter SRAM to the corner square outside the band
    parameters = {"u_cluster0": [], "u_cluster1": []}
    fifths = []
    for name, box in boxes.items():
        owner = re.match(r"^(u_seq|u_cluster0|u_cluster1)[./]", name)
        if not owner:
            faults.append(f"{name} belongs to no region")
            continue
        label, region = regions[owner.group(1)]
        parameter = PARAMETER_RAM.match(name)
        if parameter:
            parameters[parameter.group(1)].append(int(parameter.group(2)))
        if parameter and int(parameter.group(2)) == ARM_PARAMETERS:
            label, region = "corner square", corner_square
            fifths.append(name)
            if band and overlap(box, band):
                faults.append(f"{name} at ({box[0]:.1f}, {box[1]:.1f}) in the band above the instruction SRAM")
        rx0, ry0, rx1, ry1 = region
        if box[0] < rx0 - 0.01 or box[1] < ry0 - 0.01 or box[2] > rx1 + 0.01 or box[3] > ry1 + 0.01:
            faults.append(f"{name} at ({box[0]:.1f}, {box[1]:.1f}) outside the {label}")

    # Count each cluster's parameter SRAMs against the unit count
    per_cluster = units // (2 * UNITS_PER_PARAMETER_RAM)
    if units % (2 * UNITS_PER_PARAMETER_RAM):
        faults.append(f"{units} units fill no whole parameter SRAMs in two clusters")
    for cluster, indices in sorted(parameters.items()):
        if sorted(indices) != list(range(per_cluster)):
            faults.append(f"{cluster} has parameter SRAMs {sorted(indices)}, not 0 to {per_cluster - 1} for {units} units")
    detail = f"{len(macros)} macros, {sum(len(i) for i in parameters.values())} parameter SRAMs for {units} units"
    if fifths and band:
        detail += (f", fifth ones held to the corner square outside the band ({band[0]:.1f}, {band[1]:.1f})"
                   f" to ({band[2]:.1f}, {band[3]:.1f})")
    return macros, detail, faults


def unit_count(given):
    """The unit count given, else the design description's, with where it came from."""
    if given is not None:
        return given, "--units"
    path = design_json.description_path()
    if not path.is_absolute():
        path = ROOT / path
    design = design_json.load(path)
    if design is None:
        raise SystemExit(f"check_floorplan: FAIL no design description {path} to give the unit count")
    return design_json.units(design), str(path)


def main():
    parser = argparse.ArgumentParser(description="Hold a placed layout to the floorplan and scan targets.")
    parser.add_argument("def_file", help="placed DEF")
    parser.add_argument("--flow", default=str(ROOT / "flow"), help="folder of the flow's Tcl settings")
    parser.add_argument("--units", type=int, help="unit count of the part (default: the design description's)")
    parser.add_argument("--before-stitch", action="store_true", help="leave out the scan chains, for a floorplan DEF")
    arguments = parser.parse_args()

    check = Check()
    units, units_from = unit_count(arguments.units)
    print(f"check_floorplan: reading {arguments.def_file} and the settings in {arguments.flow}, {units} units from {units_from}")
    settings = flow_settings(pathlib.Path(arguments.flow))
    kit = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    lefs = [kit / "sg13g2_stdcell" / "lef" / "sg13g2_stdcell.lef"]
    lefs += [kit / "sg13g2_sram" / "lef" / f"{master}.lef" for master in settings["sram_masters"]]
    sizes = lef_sizes(lefs)
    centres = lef_pin_centres(lefs)
    points, rows, components, pins, nets, wires = read_def(arguments.def_file)
    boxes, unknown_sites = row_boxes(rows, lef_sites(lefs))

    # Outline: an L whose notch is the north-east corner, 1,040 um square in the core as the rows give it
    shape = Outline(points, boxes)
    faults = list(shape.faults)
    if unknown_sites:
        faults.append(f"rows on sites that no view sizes: {' '.join(unknown_sites)}")
    die_x0, die_y0, die_x1, die_y1 = shape.die
    detail = f"die {die_x1 - die_x0:.1f} x {die_y1 - die_y0:.1f} um with {len(points)} vertices"
    if not shape.broken():
        notch_width, notch_height = shape.notch_size()
        if abs(notch_width - NOTCH_SIDE) > NOTCH_TOLERANCE or abs(notch_height - NOTCH_SIDE) > NOTCH_TOLERANCE:
            faults.append(f"notch {notch_width:.1f} x {notch_height:.1f} um in the core, not {NOTCH_SIDE:g} um square")
        core_x0, core_y0, core_x1, core_y1 = shape.core
        detail += (f", core box {core_x1 - core_x0:.1f} x {core_y1 - core_y0:.1f} um, notch {notch_width:.1f} x {notch_height:.1f} um"
                   f" from the core's inner corner ({shape.corner_x:.1f}, {shape.corner_y:.1f})")
    check.verdict("outline", not faults, detail + (f": {'; '.join(faults)}" if faults else ""))
    if shape.broken() or unknown_sites:
        print("check_floorplan: no L of die and rows, so the other checks can't run")
        print(f"check_floorplan: FAILED {' '.join(check.failed)}")
        return 1
    notch_x, notch_y = shape.notch
    core_x0, core_y0, core_x1, core_y1 = shape.core
    corner_x, corner_y = shape.corner_x, shape.corner_y

    # Utilization of the L: cells and macros over the core, leaving out fill, which only closes the rows
    l_area = (core_x1 - core_x0) * (core_y1 - core_y0) - (core_x1 - corner_x) * (core_y1 - corner_y)
    unknown = sorted({master for master, *_ in components.values() if master not in sizes})
    cell_area = sum(sizes[m][0] * sizes[m][1] for m, *_ in components.values()
                    if m in sizes and not sizes[m][2] and not m.startswith(FILL_PREFIX))
    macro_area = sum(sizes[m][0] * sizes[m][1] for m, *_ in components.values() if m in sizes and sizes[m][2])
    target = float(settings["target_utilization"][0])
    utilization = (cell_area + macro_area) / l_area
    check.verdict("utilization", abs(utilization - target) <= UTILIZATION_BAND and not unknown,
                  f"{100 * utilization:.1f}% of the {l_area:.0f} um2 L (cells {cell_area:.0f}, macros {macro_area:.0f} um2),"
                  f" target {100 * target:.0f}% +- {100 * UTILIZATION_BAND:.0f}"
                  + (f", masters without a LEF: {' '.join(unknown)}" if unknown else ""))

    # Notch keep-out: no cell, row or wire inside the notch
    def in_notch(x0, y0, x1, y1):
        return x1 > notch_x and y1 > notch_y and x0 < die_x1 and y0 < die_y1

    cells_in = [n for n, (m, x, y, _) in components.items()
                if m in sizes and x is not None and in_notch(x, y, x + sizes[m][0], y + sizes[m][1])]
    rows_in = [r for r in boxes if in_notch(*r)]
    wires_in = sorted({f"{net} on {layer}" for _, net, layer, x, y in wires if x > notch_x and y > notch_y})
    check.verdict("notch", not cells_in and not rows_in and not wires_in,
                  f"{len(cells_in)} cells, {len(rows_in)} rows and {len(wires_in)} wires in the notch from ({notch_x}, {notch_y})"
                  + (f", first {(cells_in + wires_in)[0]}" if cells_in or wires_in else ""))

    # Pin edges: objects and core clock on the notch near its corner, decisions south, APB and test west
    signal_pins, misplaced = check_pins(pins, shape)
    check.verdict("pin_edges", not misplaced,
                  f"{len(signal_pins)} signal pins, {len(misplaced)} off their edge" + (f": {', '.join(misplaced[:5])}" if misplaced else ""))

    # Supply taps: five per rail on TopMetal1, where the chip's straps cross the outline
    places, tap_faults = check_taps(pins, shape)
    north = " and ".join(f"{x:.1f}" for edge, x in places if edge == "north")
    south = " and ".join(f"{x:.1f}" for edge, x in places if edge == "south")
    check.verdict("taps", not tap_faults, f"five per rail on TopMetal1 expected, north at x {north}, south at x {south},"
                  f" and at the inner corner ({notch_x:.1f}, {notch_y:.1f})" + (f": {'; '.join(tap_faults)}" if tap_faults else ""))

    # Macros: unrotated, and inside the region of their instance path
    macros, detail, macro_faults = check_macros(components, sizes, shape, units)
    check.verdict("macros", bool(macros) and not macro_faults, detail + (f": {'; '.join(macro_faults)}" if macro_faults else ""))

    # Routing layers: signals no higher than the flow's top layer, which must be Metal5; nothing on TopMetal2
    top_layer = settings["signal_top_layer"][0]
    allowed = {f"Metal{i}" for i in range(1, 6)}
    high = sorted({f"{net} on {layer}" for kind, net, layer, *_ in wires if kind == "NETS" and layer not in allowed})
    high += sorted({f"{net} on TopMetal2" for kind, net, layer, *_ in wires if kind == "SPECIALNETS" and layer == "TopMetal2"})
    high += sorted(f"pin {n} on {p[1][0][0]}" for n, p in signal_pins.items() if p[1] and p[1][0][0] not in allowed)
    check.verdict("routing_layers", top_layer == "Metal5" and not high,
                  f"signal top layer {top_layer}, {len(high)} wires or pins above it" + (f": {', '.join(high[:5])}" if high else ""))

    # Ties: each tie cell's inputs within the fanout and distance bounds of the flow, pin to pin
    fanout_bound = int(settings["tie_fanout_bound"][0])
    distance_bound = float(settings["tie_distance_bound"][0])
    ties, tied_inputs, worst, tie_faults = check_ties(components, nets, sizes, centres, fanout_bound, distance_bound)
    check.verdict("ties", ties > 0 and not tie_faults,
                  f"{ties} ties for {tied_inputs} inputs, farthest input {worst:.1f} um, bounds {fanout_bound} inputs and {distance_bound:g} um"
                  + (f": {'; '.join(tie_faults[:5])}" if tie_faults else ""))

    # Scan chains: nine, from scan_in[i] to scan_out[i], the eight core chains within one flop of each other
    if arguments.before_stitch:
        print("check_floorplan: scan_chains: left out before stitching, as asked")
    else:
        lengths, chain_faults = trace_chains(components, nets, settings)
        core_lengths = [lengths.get(i, 0) for i in range(CORE_CHAINS)]
        even = max(core_lengths) - min(core_lengths) <= 1 and min(core_lengths) > 0
        check.verdict("scan_chains", len(lengths) == CORE_CHAINS + 1 and even and lengths.get(APB_CHAIN, 0) > 0 and not chain_faults,
                      f"lengths {[lengths.get(i, 0) for i in range(CORE_CHAINS + 1)]}" + (f": {'; '.join(chain_faults[:3])}" if chain_faults else ""))

    if check.failed:
        print(f"check_floorplan: FAILED {' '.join(check.failed)}")
        return 1
    print("check_floorplan: all checks passed")
    return 0


def trace_chains(components, nets, settings):
    """Follow each scan input through scan flops, buffers and inverters to a scan output."""
    scan_masters = set(settings["scan_flop_map"][1::2])
    loads = {}
    drivers = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                loads.setdefault(net, []).append(("PIN", pin))
            elif pin in ("Q", "X", "Y"):
                drivers[(instance, pin)] = net
            else:
                loads.setdefault(net, []).append((instance, pin))
    port_net = {pin: net for net, connections in nets.items() for instance, pin in connections if instance == "PIN"}

    def next_step(net):
        """Scan inputs and scan outputs reached from a net through buffers and inverters."""
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in loads.get(current, []):
                master = components.get(instance, ("",))[0]
                if instance == "PIN" and pin.startswith("scan_out"):
                    found.append(("PIN", pin))
                elif pin == "SCD" and master in scan_masters:
                    found.append((instance, pin))
                elif BUFFER_PATTERN.match(master):
                    for out_pin in ("X", "Y"):
                        if (instance, out_pin) in drivers:
                            pending.append(drivers[(instance, out_pin)])
        return found

    lengths = {}
    faults = []
    for chain in range(CORE_CHAINS + 1):
        net = port_net.get(f"scan_in[{chain}]")
        count = 0
        visited = set()
        while net is not None:
            steps = next_step(net)
            if len(steps) != 1:
                faults.append(f"chain {chain} forks or breaks after {count} flops")
                break
            instance, pin = steps[0]
            if instance == "PIN":
                if pin == f"scan_out[{chain}]":
                    lengths[chain] = count
                else:
                    faults.append(f"chain {chain} ends on {pin}")
                break
            if instance in visited:
                faults.append(f"chain {chain} loops at {instance}")
                break
            visited.add(instance)
            count += 1
            net = drivers.get((instance, "Q"))
        else:
            faults.append(f"chain {chain} has no start")
    return lengths, faults


if __name__ == "__main__":
    sys.exit(main())
