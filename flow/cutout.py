#!/usr/bin/env python3
"""Draws a small window of a GDS around one point, with the lower metals and cuts, for a run record."""

import argparse

import klayout.db as db
import klayout.lay as lay

LAYERS = [
    ((19, 0), "M1", 0x3060ff),
    ((18, 0), "V0", 0x000000),
    ((20, 0), "M2", 0xff4040),
    ((21, 0), "V1", 0x20a020),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("x", type=float)
    parser.add_argument("y", type=float)
    parser.add_argument("out")
    parser.add_argument("--half", type=float, default=0.35, help="half width of the window in um")
    parser.add_argument("--pixels", type=int, default=700)
    args = parser.parse_args()

    view = lay.LayoutView()
    view.load_layout(args.gds, True)
    view.max_hier()
    view.clear_layers()
    for (layer, datatype), name, colour in LAYERS:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layer}/{datatype}@1"
        properties.name = name
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 5 if name.startswith("M") else 0
        properties.width = 2 if name.startswith("V") else 1
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.zoom_box(db.DBox(args.x - args.half, args.y - args.half, args.x + args.half, args.y + args.half))
    view.save_image(args.out, args.pixels, args.pixels)


if __name__ == "__main__":
    main()
