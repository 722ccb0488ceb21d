#!/usr/bin/env python3
"""Counts the cells' contacts (V0) that router-drawn M1 touches, in a GDS, by how many sides of the contact still lie
on an edge of the merged M1. A contact with no side left on an M1 edge is the shape that the deck's rule
V0.M1.AUX.3 marks; one side left is the nearest miss."""

import argparse
import sys

import klayout.db as db

V0 = (18, 0)
M1 = (19, 0)
RAIL_LENGTH = 2.0  # um


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--list", type=int, default=10, help="contacts to print in each class")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    v0 = layout.find_layer(*V0)
    m1 = layout.find_layer(*M1)
    if v0 is None or m1 is None:
        sys.exit("CENSUS FAIL no V0 or M1 layer in the GDS")
    dbu = layout.dbu

    # ROUTER M1
    # Wires of the top cell and the M1 of the router's via cells, as opposed to the M1 inside library cells. The
    # rails that follow the rows, and the vias along them, are left out: they lie on the cells' own rails.
    routed = db.Region()
    rails = 0
    for shape in top.shapes(m1).each():
        box = shape.bbox()
        if box.width() > RAIL_LENGTH / dbu:
            rails += 1
        else:
            routed.insert(shape.polygon)
    for instance in top.each_inst():
        cell = instance.cell
        if not cell.name.upper().startswith("VIA"):
            continue
        for shape in cell.shapes(m1).each():
            if shape.bbox().width() > RAIL_LENGTH / dbu:
                rails += 1
            else:
                routed.insert(shape.polygon.transformed(instance.cplx_trans))
    print(f"CENSUS router M1 shapes: {routed.count()}, rails left out: {rails}")

    # CONTACTS UNDER ROUTER M1
    contacts = db.Region(top.begin_shapes_rec(v0))
    candidates = sorted((box.left, box.bottom, box.right, box.top)
                        for box in (polygon.bbox() for polygon in contacts.overlapping(routed).each()))

    # SIDES ON AN M1 EDGE
    # A side lies on an edge when the point just outside its middle is not in the merged M1.
    metal = db.Region(top.begin_shapes_rec(m1))
    sides = []
    for left, bottom, right, top_edge in candidates:
        centre_x, centre_y = (left + right) // 2, (bottom + top_edge) // 2
        sides.append([(centre_x, top_edge), (centre_x, bottom - 1), (left - 1, centre_y), (right, centre_y)])
    probes = db.Region()
    probes.merged_semantics = False
    for points in sides:
        for x, y in points:
            probes.insert(db.Box(x, y, x + 1, y + 1))
    inside = {(box.left, box.bottom) for box in (polygon.bbox() for polygon in probes.inside(metal).each())}

    classes = {0: [], 1: [], 2: [], 3: [], 4: []}
    for (left, bottom, _, _), points in zip(candidates, sides):
        on_edge = sum(1 for point in points if point not in inside)
        classes[on_edge].append((left * dbu, bottom * dbu))
    print(f"CENSUS contacts touched by router M1: {len(candidates)}")
    for sides in sorted(classes):
        print(f"CENSUS sides on an M1 edge {sides}: {len(classes[sides])}")
        for x, y in classes[sides][:args.list] if sides < 2 else []:
            print(f"  contact at ({x:.3f}, {y:.3f})")


if __name__ == "__main__":
    main()
