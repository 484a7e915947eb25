#!/usr/bin/env python3
"""Congestion map of a global route, from its guides and overflow report.

usage: congestion_map.py GUIDE DEF REPORT OUT.png LAYER:PITCH:ADJUSTMENT ...

The guides give a corridor, not the tracks used, so the background is the
guide density of each gcell against the tracks that the router may use
there, scaled to its densest percent: blue is empty, red is as dense as
the densest percent. The gcells that the router itself reports over
capacity are drawn white on top.
"""

import re
import struct
import sys
import zlib


def read_die(def_path):
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            match = re.match(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
            if match:
                return dbu, [int(value) for value in match.groups()]
    raise SystemExit(f"{def_path}: no DIEAREA")


def read_guides(guide_path):
    boxes = []
    with open(guide_path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 5:
                boxes.append((int(fields[0]), int(fields[1]), int(fields[2]), int(fields[3]), fields[4]))
    if not boxes:
        raise SystemExit(f"{guide_path}: no guides")
    return boxes


def read_overflow(report_path):
    boxes = []
    pattern = re.compile(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
    try:
        with open(report_path) as handle:
            for line in handle:
                match = pattern.search(line)
                if match:
                    boxes.append([float(value) for value in match.groups()])
    except FileNotFoundError:
        pass
    return boxes


def colour(ratio):
    stops = [(0.0, (20, 30, 120)), (0.5, (30, 160, 60)), (0.8, (230, 210, 40)), (1.0, (220, 30, 30))]
    ratio = min(ratio, 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if ratio <= high:
            share = (ratio - low) / (high - low)
            return tuple(int(a + (b - a) * share) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 6)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) < 6:
        raise SystemExit(__doc__)
    guide_path, def_path, report_path, out_path = sys.argv[1:5]
    layers = {}
    for item in sys.argv[5:]:
        name, pitch, adjustment = item.split(":")
        layers[name] = (float(pitch), float(adjustment))

    dbu, (x0, y0, x1, y1) = read_die(def_path)
    boxes = read_guides(guide_path)
    gcell = min(min(b[2] - b[0], b[3] - b[1]) for b in boxes)
    columns = (x1 - x0 + gcell - 1) // gcell
    rows = (y1 - y0 + gcell - 1) // gcell

    capacity = sum(gcell / dbu / pitch * (1.0 - adjustment) for pitch, adjustment in layers.values())
    demand = [[0] * columns for _ in range(rows)]
    for bx0, by0, bx1, by1, layer in boxes:
        if layer not in layers:
            continue
        for row in range((by0 - y0) // gcell, min(rows, (by1 - y0 + gcell - 1) // gcell)):
            line = demand[row]
            for column in range((bx0 - x0) // gcell, min(columns, (bx1 - x0 + gcell - 1) // gcell)):
                line[column] += 1

    ratios = sorted(value / capacity for line in demand for value in line)
    densest = max(ratios[int(0.99 * len(ratios))], 1e-9)

    over = set()
    for ox0, oy0, ox1, oy1 in read_overflow(report_path):
        for row in range(int((oy0 * dbu - y0) // gcell), int((oy1 * dbu - y0 + gcell - 1) // gcell)):
            for column in range(int((ox0 * dbu - x0) // gcell), int((ox1 * dbu - x0 + gcell - 1) // gcell)):
                over.add((row, column))

    scale = max(1, 1600 // columns)
    image = []
    for row in reversed(range(rows)):
        pixels = []
        for column in range(columns):
            if (row, column) in over:
                rgb = (255, 255, 255)
            else:
                rgb = colour(demand[row][column] / capacity / densest)
            pixels.extend(rgb * scale)
        image.extend([pixels] * scale)
    write_png(out_path, columns * scale, rows * scale, image)

    print(f"congestion map: {columns} x {rows} gcells of {gcell / dbu:g} um, "
          f"{capacity:.1f} tracks a gcell, densest percent at {densest:.2f} of them in guides, "
          f"{len(over)} gcells over capacity, written to {out_path}")


if __name__ == "__main__":
    main()
