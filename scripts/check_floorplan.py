#!/usr/bin/env python3
"""Floorplan and scan check of a placed layout."""

import argparse
import os
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

# Ports by edge, as the floorplan puts them
NOTCH_PORTS = re.compile(r"^(obj_\w+|core_clk)(\[\d+\])?$")
SOUTH_PORTS = re.compile(r"^dec_\w+(\[\d+\])?$")
WEST_PORTS = re.compile(r"^(apb_\w+|core_rst_n|test_mode|scan_en|scan_in|scan_out)(\[\d+\])?$")

# Tolerances in microns; pins on the notch's edges stand just inside them
EDGE_TOLERANCE = 1.0
NOTCH_PORT_REACH = 200.0
SOUTH_PORT_REACH = 200.0
TAP_TOLERANCE = 40.0
TAP_DEPTH = 60.0
FILL_PREFIX = "sg13g2_fill_"
UTILIZATION_BAND = 0.05

# Taps along the core side: two on the west leg's north edge, two on the south edge, one at the inner corner
NORTH_TAPS = (1.0 / 8.0, 3.0 / 8.0)
SOUTH_TAPS = (1.0 / 4.0, 3.0 / 4.0)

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
    """The parts of a DEF that the checks need, in microns."""
    text = pathlib.Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"^DIEAREA(.*?);", text, re.M).group(1)
    points = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die)]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y = int(match.group(1)) / units, int(match.group(2)) / units
        count_x, count_y = int(match.group(4)), int(match.group(5))
        step_x, step_y = int(match.group(6)) / units, int(match.group(7)) / units
        rows.append((x, y, x + count_x * step_x, y + max(count_y - 1, 0) * step_y))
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


def outline(points, rows):
    """Die size, the notch's inner corner, and the core L as the rows give it."""
    width = max(x for x, _ in points)
    height = max(y for _, y in points)
    inner = [(x, y) for x, y in points if 0.0 < x < width and 0.0 < y < height]
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    return width, height, inner, core


def main():
    parser = argparse.ArgumentParser(description="Hold a placed layout to the floorplan and scan targets.")
    parser.add_argument("def_file", help="placed DEF")
    parser.add_argument("--flow", default=str(ROOT / "flow"), help="folder of the flow's Tcl settings")
    parser.add_argument("--before-stitch", action="store_true", help="leave out the scan chains, for a floorplan DEF")
    arguments = parser.parse_args()

    check = Check()
    print(f"check_floorplan: reading {arguments.def_file} and the settings in {arguments.flow}")
    settings = flow_settings(pathlib.Path(arguments.flow))
    kit = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    lefs = [kit / "sg13g2_stdcell" / "lef" / "sg13g2_stdcell.lef"]
    lefs += [kit / "sg13g2_sram" / "lef" / f"{master}.lef" for master in settings["sram_masters"]]
    sizes = lef_sizes(lefs)
    centres = lef_pin_centres(lefs)
    points, rows, components, pins, nets, wires = read_def(arguments.def_file)
    width, height, inner, core = outline(points, rows)

    # Outline: an L whose notch is the northeast corner
    check.verdict("outline", len(points) == 6 and len(inner) == 1,
                  f"die {width:.1f} x {height:.1f} um with {len(points)} vertices")
    if len(inner) != 1:
        print("check_floorplan: no notch, so the other checks can't run")
        return 1
    notch_x, notch_y = inner[0]
    core_x0, core_y0, core_x1, core_y1 = core
    corner_x = max(r[2] for r in rows if r[1] >= notch_y)
    corner_y = max(r[3] for r in rows if r[2] > notch_x)
    side = core_x1 - core_x0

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
        return x1 > notch_x and y1 > notch_y and x0 < width and y0 < height

    cells_in = [n for n, (m, x, y, _) in components.items()
                if m in sizes and x is not None and in_notch(x, y, x + sizes[m][0], y + sizes[m][1])]
    rows_in = [r for r in rows if in_notch(*r)]
    wires_in = sorted({f"{net} on {layer}" for _, net, layer, x, y in wires if x > notch_x and y > notch_y})
    check.verdict("notch", not cells_in and not rows_in and not wires_in,
                  f"{len(cells_in)} cells, {len(rows_in)} rows and {len(wires_in)} wires in the notch from ({notch_x}, {notch_y})"
                  + (f", first {(cells_in + wires_in)[0]}" if cells_in or wires_in else ""))

    # Pin edges: objects and core clock on the notch near its corner, decisions south, APB and test west
    misplaced = []
    signal_pins = {n: p for n, p in pins.items() if p[0] not in ("POWER", "GROUND")}
    for name, (_, ports) in sorted(signal_pins.items()):
        if not ports:
            misplaced.append(f"{name} unplaced")
            continue
        layer, (x0, y0, x1, y1) = ports[0]
        on_vertical_notch = abs(x1 - notch_x) <= EDGE_TOLERANCE and y0 >= notch_y
        on_horizontal_notch = abs(y1 - notch_y) <= EDGE_TOLERANCE and x0 >= notch_x
        reach = max(x0 - notch_x, y0 - notch_y)
        if NOTCH_PORTS.match(name):
            good = (on_vertical_notch or on_horizontal_notch) and reach <= NOTCH_PORT_REACH
        elif SOUTH_PORTS.match(name):
            good = y0 <= EDGE_TOLERANCE and abs(0.5 * (x0 + x1) - corner_x) <= SOUTH_PORT_REACH
        elif WEST_PORTS.match(name):
            good = x0 <= EDGE_TOLERANCE
        else:
            good = False
        if not good:
            misplaced.append(f"{name} at ({x0:.1f}, {y0:.1f})")
    check.verdict("pin_edges", not misplaced,
                  f"{len(signal_pins)} signal pins, {len(misplaced)} off their edge" + (f": {', '.join(misplaced[:5])}" if misplaced else ""))

    # Supply taps: five per rail on TopMetal1, where the chip's straps cross the outline
    expected = [("north", core_x0 + f * side) for f in NORTH_TAPS] + [("south", core_x0 + f * side) for f in SOUTH_TAPS] + [("corner", notch_x)]
    tap_faults = []
    for rail, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        ports = pins.get(rail, (use, []))[1]
        if len(ports) != len(expected):
            tap_faults.append(f"{rail} has {len(ports)} taps")
        for layer, (x0, y0, x1, y1) in ports:
            if layer != "TopMetal1":
                tap_faults.append(f"{rail} tap on {layer}")
            centre_x = 0.5 * (x0 + x1)
            found = False
            for edge, x in expected:
                if edge == "north":
                    found |= height - y1 <= TAP_DEPTH and abs(centre_x - x) <= TAP_TOLERANCE
                elif edge == "south":
                    found |= y0 <= TAP_DEPTH and abs(centre_x - x) <= TAP_TOLERANCE
                else:
                    found |= 0 <= notch_x - x1 <= TAP_DEPTH and 0 <= notch_y - y1 <= TAP_DEPTH
            if not found:
                tap_faults.append(f"{rail} tap at ({x0:.1f}, {y0:.1f}) is at no tap place")
    check.verdict("taps", not tap_faults, "five per rail on TopMetal1 expected" + (f": {'; '.join(tap_faults)}" if tap_faults else ""))

    # Macros: unrotated, and inside the region of their instance path
    regions = {"u_seq": (core_x0, core_y0, corner_x, corner_y),
               "u_cluster0": (core_x0, corner_y, corner_x, core_y1),
               "u_cluster1": (corner_x, core_y0, core_x1, corner_y)}
    macro_faults = []
    macros = {n: c for n, c in components.items() if c[0] in sizes and sizes[c[0]][2]}
    for name, (master, x, y, orientation) in sorted(macros.items()):
        if x is None:
            macro_faults.append(f"{name} unplaced")
            continue
        w, h, _ = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            w, h = h, w
        if orientation not in ALLOWED_ORIENTATIONS:
            macro_faults.append(f"{name} turned {orientation}")
        owner = re.match(r"^(u_seq|u_cluster0|u_cluster1)[./]", name)
        if not owner:
            macro_faults.append(f"{name} belongs to no region")
            continue
        rx0, ry0, rx1, ry1 = regions[owner.group(1)]
        if x < rx0 - 0.01 or y < ry0 - 0.01 or x + w > rx1 + 0.01 or y + h > ry1 + 0.01:
            macro_faults.append(f"{name} at ({x:.1f}, {y:.1f}) outside the {owner.group(1)} region")
    check.verdict("macros", bool(macros) and not macro_faults,
                  f"{len(macros)} macros" + (f": {'; '.join(macro_faults)}" if macro_faults else ""))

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
