#!/usr/bin/env python3
"""Placement density map of a placed DEF, and the routing use map of a routed one, as PNG pictures.

Each tile of the core gets the standard-cell area that lies in it over its free area (the tile less the
memories and their halos). With --routing, each tile gets the highest use of the signal layers M2 to M7
instead: the wire length on a layer across the tile over what the layer's tracks could hold there. Colours
run from dark blue (0%) through green (50%) and yellow (75%) to red (100% and more); memories and their
halos are grey, tiles with almost no free rows black. The text report gives the share of free area in tiles
above 70, 80 and 90% and the densest tiles."""

import argparse
import os
import struct
import sys
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import MEMORY_COUNTS, read_def, read_lefs  # noqa: E402
from region_density import HORIZONTAL, PITCH, wires  # noqa: E402

SCALE = [(0.0, (20, 20, 110)), (0.5, (30, 170, 60)), (0.75, (235, 220, 40)), (1.0, (220, 30, 30))]
GREY = (150, 150, 150)
BLACK = (0, 0, 0)


def colour(value):
    value = max(value, 0.0)
    if value >= SCALE[-1][0]:
        return SCALE[-1][1]
    for (low, low_colour), (high, high_colour) in zip(SCALE, SCALE[1:]):
        if value <= high:
            share = (value - low) / (high - low)
            return tuple(round(a + share * (b - a)) for a, b in zip(low_colour, high_colour))
    return SCALE[-1][1]


def write_png(path, rows):
    """rows: list of lists of (r, g, b)."""
    height, width = len(rows), len(rows[0])
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in rows)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def add_box(grid, box, origin, tile, columns, rows, weight=1.0):
    """Add the area of box that falls into each tile."""
    x1, y1, x2, y2 = box
    first_column = max(int((x1 - origin[0]) // tile), 0)
    last_column = min(int((x2 - origin[0]) // tile), columns - 1)
    first_row = max(int((y1 - origin[1]) // tile), 0)
    last_row = min(int((y2 - origin[1]) // tile), rows - 1)
    for row in range(first_row, last_row + 1):
        bottom = origin[1] + row * tile
        height = min(y2, bottom + tile) - max(y1, bottom)
        if height <= 0:
            continue
        for column in range(first_column, last_column + 1):
            left = origin[0] + column * tile
            width = min(x2, left + tile) - max(x1, left)
            if width > 0:
                grid[row][column] += weight * width * height


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("picture", help="PNG to write")
    parser.add_argument("--tile", type=float, default=4.32, help="tile edge, um (four rows by default)")
    parser.add_argument("--pixels", type=int, default=4, help="pixels per tile edge")
    parser.add_argument("--halo", type=float, default=2.16, help="keep-out around each memory, um")
    parser.add_argument("--routing", action="store_true", help="map the routing use instead of the cell density")
    parser.add_argument("--top", type=int, default=5, help="densest tiles to list")
    arguments = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    sizes, _ = read_lefs(platform)
    design = read_def(arguments.def_file)
    dbu = design["dbu"]
    die = [value / dbu for value in design["die"]]
    tile = arguments.tile
    columns = int((die[2] - die[0]) // tile + 0.999)
    rows = int((die[3] - die[1]) // tile + 0.999)
    origin = (die[0], die[1])

    kept = [[0.0] * columns for _ in range(rows)]
    used = [[0.0] * columns for _ in range(rows)]
    memories = []
    placed = 0
    for name, (master, status, x, y, orientation) in design["components"].items():
        if master not in sizes or status is None:
            continue
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (x / dbu, y / dbu, x / dbu + width, y / dbu + height)
        if master in MEMORY_COUNTS:
            memories.append(box)
        elif not master.startswith(("TAPCELL", "FILLER", "DECAP")):
            add_box(used, box, origin, tile, columns, rows)
            placed += 1
    if not memories or not placed:
        sys.exit(f"DENSITY FAIL {arguments.def_file}: {len(memories)} memories and {placed} cells placed")

    # Halos may overlap one another: mark the kept-out area on a fine raster so that it counts once.
    step = tile / 8
    for row in range(rows):
        for column in range(columns):
            left, bottom = origin[0] + column * tile, origin[1] + row * tile
            hits = 0
            for i in range(8):
                for j in range(8):
                    px, py = left + (i + 0.5) * step, bottom + (j + 0.5) * step
                    if any(b[0] - arguments.halo <= px <= b[2] + arguments.halo and
                           b[1] - arguments.halo <= py <= b[3] + arguments.halo for b in memories):
                        hits += 1
            kept[row][column] = hits / 64 * tile * tile

    if arguments.routing:
        segments = list(wires(arguments.def_file))
        if not segments:
            sys.exit(f"DENSITY FAIL {arguments.def_file} has no routed signal wires")
        length = {layer: [[0.0] * columns for _ in range(rows)] for layer in PITCH}
        for layer, x1, y1, x2, y2 in segments:
            if layer not in PITCH:
                continue
            if layer in HORIZONTAL:
                row = min(max(int((y1 - origin[1]) // tile), 0), rows - 1)
                for column in range(max(int((x1 - origin[0]) // tile), 0), min(int((x2 - origin[0]) // tile), columns - 1) + 1):
                    left = origin[0] + column * tile
                    length[layer][row][column] += max(min(x2, left + tile) - max(x1, left), 0.0)
            else:
                column = min(max(int((x1 - origin[0]) // tile), 0), columns - 1)
                for row in range(max(int((y1 - origin[1]) // tile), 0), min(int((y2 - origin[1]) // tile), rows - 1) + 1):
                    bottom = origin[1] + row * tile
                    length[layer][row][column] += max(min(y2, bottom + tile) - max(y1, bottom), 0.0)
        # A layer's tracks across a tile hold the tile's edge once a track.
        value = [[max(length[layer][r][c] / (tile * tile / pitch) for layer, pitch in PITCH.items())
                  for c in range(columns)] for r in range(rows)]
        what = "routing use, highest of M2 to M7"
    else:
        value = [[used[r][c] / (tile * tile - kept[r][c]) if tile * tile - kept[r][c] > 0.1 * tile * tile else None
                  for c in range(columns)] for r in range(rows)]
        what = "standard-cell density over free rows"

    picture = []
    for row in reversed(range(rows)):
        line = []
        for column in range(columns):
            if kept[row][column] > 0.9 * tile * tile and not arguments.routing:
                pixel = GREY
            elif kept[row][column] > 0.9 * tile * tile and value[row][column] < 0.05:
                pixel = GREY
            elif value[row][column] is None:
                pixel = BLACK
            else:
                pixel = colour(value[row][column])
            line.extend([pixel] * arguments.pixels)
        picture.extend([line] * arguments.pixels)
    write_png(arguments.picture, picture)

    tiles = [(value[r][c], r, c, tile * tile - kept[r][c]) for r in range(rows) for c in range(columns)
             if value[r][c] is not None and tile * tile - kept[r][c] > 0.1 * tile * tile]
    free = sum(t[3] for t in tiles)
    print(f"DENSITY {arguments.def_file}: {what}, {columns} x {rows} tiles of {tile} um, {placed} cells")
    for bound in (0.7, 0.8, 0.9, 1.0):
        share = sum(t[3] for t in tiles if t[0] > bound) / free if free else 0.0
        print(f"DENSITY free area in tiles above {100 * bound:.0f}%: {100 * share:.1f}%")
    for number, (density, row, column, _) in enumerate(sorted(tiles, reverse=True)[:arguments.top]):
        x, y = origin[0] + (column + 0.5) * tile, origin[1] + (row + 0.5) * tile
        print(f"DENSITY tile {number + 1}: {100 * density:.1f}% at ({x:.1f}, {y:.1f})")
    print(f"DENSITY wrote {arguments.picture}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
