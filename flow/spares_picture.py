#!/usr/bin/env python3
"""Draws the spare clusters over the placed design as an SVG: memories as boxes, logic cells as grey dots, every
spare cell as a dot in the colour of its cluster's reason, and the spares that a fix used in red."""

import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_def, read_lefs  # noqa: E402

COLOURS = {"bin": "#1f5fbf", "reach": "#8a3fbf", "risk": "#1f9f3f"}
SCALE = 3.0  # pixels per micron


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("spares", help="cluster list that the spare cell stage wrote")
    parser.add_argument("svg")
    parser.add_argument("--used", nargs="*", default=[], help="spare cells that a fix used")
    arguments = parser.parse_args()

    sizes, _ = read_lefs(os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef"))
    design = read_def(arguments.def_file)
    dbu = design["dbu"]
    die = [value / dbu for value in design["die"]]
    width, height = (die[2] - die[0]) * SCALE, (die[3] - die[1]) * SCALE

    def point(x, y):
        return (x - die[0]) * SCALE, height - (y - die[1]) * SCALE

    reasons = {}
    for line in open(arguments.spares):
        words = line.split()
        if words:
            kind = words[3]
            reasons[words[0]] = "bin" if kind == "bin" else "reach" if kind == "reach" else "risk"

    shapes = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{width:.0f}" height="{height:.0f}">',
              f'<rect width="{width:.0f}" height="{height:.0f}" fill="white" stroke="black"/>']
    spares = defaultdict(list)
    for name, (master, status, x, y, orientation) in design["components"].items():
        if status is None or master not in sizes:
            continue
        w, h = sizes[master]
        if master.startswith("fake"):
            if orientation in ("E", "W", "FE", "FW"):
                w, h = h, w
            left, top = point(x / dbu, y / dbu + h)
            shapes.append(f'<rect x="{left:.1f}" y="{top:.1f}" width="{w * SCALE:.1f}" height="{h * SCALE:.1f}" '
                          f'fill="#d8d8d8" stroke="#808080"/>')
        elif name.startswith("spare_"):
            spares[name.rsplit("_", 1)[0]].append((name, x / dbu + w / 2, y / dbu + h / 2))
        elif not re.match(r"(FILLER|DECAP|TAPCELL)", master):
            cx, cy = point(x / dbu + w / 2, y / dbu + h / 2)
            shapes.append(f'<circle cx="{cx:.1f}" cy="{cy:.1f}" r="0.35" fill="#b0b0b0"/>')
    for cluster, cells in sorted(spares.items()):
        colour = COLOURS[reasons.get(cluster, "bin")]
        for name, x, y in cells:
            cx, cy = point(x, y)
            used = name in arguments.used
            shapes.append(f'<circle cx="{cx:.1f}" cy="{cy:.1f}" r="{4.0 if used else 1.4}" '
                          f'fill="{"#e02020" if used else colour}"/>')
    legend = [("spare cluster by bin", COLOURS["bin"]), ("spare cluster over a risk", COLOURS["risk"]),
              ("spare cluster for reach", COLOURS["reach"]), ("spare used by the fix", "#e02020")]
    for index, (text, colour) in enumerate(legend):
        shapes.append(f'<circle cx="14" cy="{14 + 16 * index}" r="5" fill="{colour}"/>')
        shapes.append(f'<text x="24" y="{19 + 16 * index}" font-family="DejaVu Sans" font-size="13">{text}</text>')
    shapes.append("</svg>")
    with open(arguments.svg, "w") as out:
        out.write("\n".join(shapes))
    print(f"{sum(len(cells) for cells in spares.values())} spare cells in {len(spares)} clusters drawn, "
          f"{len(arguments.used)} used")


if __name__ == "__main__":
    main()
