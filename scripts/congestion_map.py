#!/usr/bin/env python3
"""Draw a global router's congestion report over the floorplan, and sum the overflow by place.

Reads the congestion report that global routing writes (one entry for each gcell edge over its capacity, with
capacity, usage, overflow and the gcell's box), the DEF of the same database for the die and the macros, and the
macros' LEF for their sizes. Writes a PNG: die outline and notch dark, macros grey, overflowed gcells from yellow
(one track) to red (ten or more). Prints the overflow summed over the whole die, in the channels between macros,
along the macros' edges and elsewhere, and the ten worst windows of 50 um.

A report that holds an entry it can't read, or a DEF without a die, fails the script.
"""

import argparse
import re
import struct
import sys
import zlib

ENTRY = re.compile(
    r"violation type: (\w+) congestion\s+srcs:[^\n]*\n\s*comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\s+"
    r"bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)"
)


def read_report(path):
    """Return the overflowed gcell edges as (direction, overflow, x0, y0, x1, y1)."""
    text = open(path).read()
    entries = [
        (m.group(1), int(m.group(4)), float(m.group(5)), float(m.group(6)), float(m.group(7)), float(m.group(8)))
        for m in ENTRY.finditer(text)
    ]
    declared = text.count("violation type:")
    if declared != len(entries):
        sys.exit(f"congestion_map: {path} declares {declared} entries, of which {len(entries)} could be read")
    return entries


def read_macro_sizes(lef_paths):
    """Return the size of each macro of the LEF files, in microns."""
    sizes = {}
    for path in lef_paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, sizes):
    """Return the die polygon and the macros' boxes of a DEF, in microns."""
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text)
    if not units or not die:
        sys.exit(f"congestion_map: {path} has no units or no die area")
    dbu = float(units.group(1))
    points = [(int(x) / dbu, int(y) / dbu) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    macros = []
    components = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    for m in re.finditer(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", components):
        master = m.group(2)
        if master not in sizes:
            continue
        w, h = sizes[master]
        if m.group(5) in ("R90", "R270", "MXR90", "MYR90"):
            w, h = h, w
        x, y = int(m.group(3)) / dbu, int(m.group(4)) / dbu
        macros.append((m.group(1), x, y, x + w, y + h))
    return points, macros


def inside_polygon(x, y, polygon):
    """Tell whether a point lies inside a polygon, by ray casting."""
    inside = False
    for (x0, y0), (x1, y1) in zip(polygon, polygon[1:] + polygon[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            inside = not inside
    return inside


def classify(box, macros, margin):
    """Name where a gcell lies: on a macro, in a channel between two macros, along one macro's edge, or elsewhere."""
    x0, y0, x1, y1 = box
    near = []
    for name, mx0, my0, mx1, my1 in macros:
        if x0 < mx1 and x1 > mx0 and y0 < my1 and y1 > my0:
            return "on a macro"
        if x0 < mx1 + margin and x1 > mx0 - margin and y0 < my1 + margin and y1 > my0 - margin:
            near.append(name)
    if len(near) >= 2:
        return "channel between macros"
    if len(near) == 1:
        return "along a macro edge"
    return "elsewhere"


def write_png(path, pixels, width, height):
    """Write RGB rows as a PNG file."""
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report", help="congestion report of global routing")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the same database")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the macros (repeat)")
    parser.add_argument("--png", help="picture to write")
    parser.add_argument("--um-per-pixel", type=float, default=3.0)
    parser.add_argument("--channel-margin", type=float, default=60.0,
                        help="distance from a macro within which a gcell counts as beside it (um)")
    args = parser.parse_args()

    entries = read_report(args.report)
    polygon, macros = read_def(args.def_file, read_macro_sizes(args.lef))
    die_x = max(x for x, _ in polygon)
    die_y = max(y for _, y in polygon)

    # Sum by place and by window
    by_place = {}
    by_direction = {}
    windows = {}
    for direction, amount, x0, y0, x1, y1 in entries:
        place = classify((x0, y0, x1, y1), macros, args.channel_margin)
        by_place[place] = by_place.get(place, 0) + amount
        by_direction[direction] = by_direction.get(direction, 0) + amount
        key = (int(x0 // 50) * 50, int(y0 // 50) * 50)
        windows[key] = windows.get(key, 0) + amount
    total = sum(amount for _, amount, *_ in entries)
    print(f"congestion_map: {total} tracks of overflow on {len(entries)} gcell edges")
    for direction, amount in sorted(by_direction.items()):
        print(f"congestion_map: {direction.lower()} {amount}")
    for place in ("channel between macros", "along a macro edge", "on a macro", "elsewhere"):
        print(f"congestion_map: {place}: {by_place.get(place, 0)}")
    for (x, y), amount in sorted(windows.items(), key=lambda item: -item[1])[:10]:
        print(f"congestion_map: window ({x}, {y}) to ({x + 50}, {y + 50}) um: {amount}")

    if not args.png:
        return
    scale = args.um_per_pixel
    width = int(die_x / scale) + 1
    height = int(die_y / scale) + 1
    pixels = [[0] * (3 * width) for _ in range(height)]

    def paint(x0, y0, x1, y1, colour):
        for row in range(max(0, int(y0 / scale)), min(height, int(y1 / scale) + 1)):
            line = pixels[height - 1 - row]
            for column in range(max(0, int(x0 / scale)), min(width, int(x1 / scale) + 1)):
                line[3 * column:3 * column + 3] = colour

    for row in range(height):
        for column in range(width):
            if inside_polygon((column + 0.5) * scale, (row + 0.5) * scale, polygon):
                pixels[height - 1 - row][3 * column:3 * column + 3] = [40, 48, 64]
            else:
                pixels[height - 1 - row][3 * column:3 * column + 3] = [12, 12, 12]
    for _, x0, y0, x1, y1 in macros:
        paint(x0, y0, x1, y1, [120, 120, 120])
    cell_sum = {}
    for _, amount, x0, y0, x1, y1 in entries:
        cell_sum[(x0, y0, x1, y1)] = cell_sum.get((x0, y0, x1, y1), 0) + amount
    for (x0, y0, x1, y1), amount in cell_sum.items():
        level = min(amount, 10) / 10.0
        paint(x0, y0, x1, y1, [255, int(230 * (1.0 - level)), 0])
    write_png(args.png, pixels, width, height)
    print(f"congestion_map: wrote {args.png}")


if __name__ == "__main__":
    main()
