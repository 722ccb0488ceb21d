#!/usr/bin/env python3
"""Writes the sign-off's supply sources: one bump per rail every 50 um, as three points on its M9 strap."""

import re
import sys

PITCH = 50.0
FOOTPRINT = 16.0
BEGIN = "# BUMPS (written by flow/bumps.py from the power grid; do not edit by hand)"
END = "# END OF BUMPS"


def read_def(path):
    """Core origin, and M9 straps by net as (centre x, low y, high y, width), from a DEF."""
    straps = {"VDD": set(), "VSS": set()}
    net = None
    dbu = 1000.0
    row_x, row_y = [], []
    in_special = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            dbu = float(line.split()[3])
        row = re.match(r"ROW \S+ \S+ (\d+) (\d+) ", line)
        if row:
            row_x.append(int(row.group(1)) / dbu)
            row_y.append(int(row.group(2)) / dbu)
        if line.startswith("SPECIALNETS"):
            in_special = True
        elif line.startswith("END SPECIALNETS"):
            in_special = False
        if not in_special:
            continue
        name = re.match(r"\s*-\s+(\S+)", line)
        if name:
            net = name.group(1)
        shape = re.search(r"M9 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( \S+ (\d+) \)", line)
        if shape and net in straps:
            width, x, low, high = (int(value) / dbu for value in shape.groups())
            straps[net].add((x, low, high, width))
    if not row_x:
        sys.exit(f"no rows in {path}")
    return (min(row_x), min(row_y)), straps


def bumps(origin, straps):
    """Feed points by net. Bump columns alternate between the rails every half pitch from a quarter pitch inside
    the core, and each takes the M9 strap of its rail under it. Rows repeat at the pitch along that strap."""
    columns = sorted({strap[0] for net in straps for strap in straps[net]})
    if not columns:
        sys.exit("no M9 straps in the grid")
    points = {net: [] for net in straps}
    x = origin[0] + PITCH / 4
    while x <= columns[-1] + 0.5:
        found = [(net, strap) for net in straps for strap in straps[net] if abs(strap[0] - x) < 0.5]
        if len(found) != 1:
            sys.exit(f"bump column at x = {x:.3f} um lies on {len(found)} M9 straps, expected one")
        net, (centre, low, high, width) = found[0]
        y = origin[1] + PITCH / 2
        while y + FOOTPRINT / 2 <= high:
            if y - FOOTPRINT / 2 >= low:
                points[net] += [(centre, y + offset, width) for offset in (-FOOTPRINT / 2, 0.0, FOOTPRINT / 2)]
            y += PITCH
        x += PITCH / 2
    for net, found in points.items():
        if not found:
            sys.exit(f"no bump on {net}")
    return points


def main():
    power_def, configs = sys.argv[1], sys.argv[2:]
    if not configs:
        sys.exit("usage: bumps.py POWER_DEF CONFIG...")
    points = bumps(*read_def(power_def))
    lines = [BEGIN, "[power.sources]"]
    for net in ("VDD", "VSS"):
        lines.append(f"{net} = [")
        lines += [f'  ["M9", {x:.3f}, {y:.3f}],' for x, y, _ in points[net]]
        lines.append("]")
    lines.append(END)

    block = "\n".join(lines)
    for config in configs:
        text = open(config).read()
        if BEGIN in text:
            text = text[:text.index(BEGIN)] + block + text[text.index(END) + len(END):]
        elif "[power.sources]" in text:
            sys.exit(f"{config} has supply sources that this script did not write")
        else:
            text = text.rstrip("\n") + "\n\n" + block + "\n"
        open(config, "w").write(text)


if __name__ == "__main__":
    main()
