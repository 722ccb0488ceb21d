#!/usr/bin/env python3
"""Standard-cell density and routing use of named regions of a layout, for the run records."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import MEMORY_COUNTS, read_def, read_lefs  # noqa: E402

PITCH = {"M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
HORIZONTAL = {"M2", "M4", "M6"}


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return max(width, 0.0) * max(height, 0.0)


def union_area(region, boxes):
    """Area of the union of boxes within region, so that halos that overlap count once."""
    clipped = [(max(b[0], region[0]), max(b[1], region[1]), min(b[2], region[2]), min(b[3], region[3]))
               for b in boxes]
    clipped = [b for b in clipped if b[2] > b[0] and b[3] > b[1]]
    xs = sorted({x for b in clipped for x in (b[0], b[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((b[1], b[3]) for b in clipped if b[0] <= left and b[2] >= right)
        covered, top = 0.0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def wires(path):
    """Routed segments of the signal nets as (layer, x1, y1, x2, y2) in microns."""
    text = open(path).read()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
    for layer, points in re.findall(r"(?:ROUTED|NEW) (M\d) ((?:\( [-\d* ]+ \) ?)+)", nets):
        coords = re.findall(r"\( ([-\d*]+) ([-\d*]+)(?: [-\d]+)? \)", points)
        last = None
        for x, y in coords:
            x = last[0] if x == "*" else float(x) / dbu
            y = last[1] if y == "*" else float(y) / dbu
            if last is not None:
                yield layer, min(last[0], x), min(last[1], y), max(last[0], x), max(last[1], y)
            last = (x, y)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--halo", type=float, default=2.16, help="keep-out around each memory, um")
    parser.add_argument("--region", action="append", default=[], metavar="NAME:X1,Y1,X2,Y2",
                        help="a rectangle in die coordinates, um")
    parser.add_argument("--routing", action="store_true", help="also report the use of each signal layer")
    arguments = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    sizes, _ = read_lefs(platform)
    design = read_def(arguments.def_file)
    dbu = design["dbu"]
    memories, cells = [], []
    for name, (master, status, x, y, orientation) in design["components"].items():
        if master not in sizes or status is None:
            continue
        width, height = sizes[master]
        box = (x / dbu, y / dbu, x / dbu + width, y / dbu + height)
        if master in MEMORY_COUNTS:
            memories.append(box)
        elif not master.startswith(("TAPCELL", "FILLER", "DECAP")):
            cells.append(box)
    if not arguments.region:
        sys.exit("no region given")

    segments = list(wires(arguments.def_file)) if arguments.routing else []
    if arguments.routing and not segments:
        sys.exit(f"{arguments.def_file} has no routed signal wires")
    header = f"{'region':<22} {'area':>8} {'free':>8} {'cells':>8} {'density':>8}"
    if arguments.routing:
        header += "".join(f" {layer:>5}" for layer in PITCH)
    print(header)
    for item in arguments.region:
        name, numbers = item.split(":")
        region = tuple(float(value) for value in numbers.split(","))
        area = (region[2] - region[0]) * (region[3] - region[1])
        kept = union_area(region, [(box[0] - arguments.halo, box[1] - arguments.halo, box[2] + arguments.halo,
                                    box[3] + arguments.halo) for box in memories])
        free = max(area - kept, 0.0)
        used = sum(overlap(region, box) for box in cells)
        line = f"{name:<22} {area:8.0f} {free:8.0f} {used:8.0f} {100 * used / free if free else 0:7.1f}%"
        if arguments.routing:
            for layer, pitch in PITCH.items():
                length = 0.0
                for wire_layer, x1, y1, x2, y2 in segments:
                    if wire_layer != layer:
                        continue
                    if layer in HORIZONTAL and region[1] <= y1 <= region[3]:
                        length += max(min(x2, region[2]) - max(x1, region[0]), 0.0)
                    elif layer not in HORIZONTAL and region[0] <= x1 <= region[2]:
                        length += max(min(y2, region[3]) - max(y1, region[1]), 0.0)
                capacity = area / pitch
                line += f" {100 * length / capacity:4.0f}%"
        print(line)


if __name__ == "__main__":
    main()
