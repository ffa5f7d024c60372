#!/usr/bin/env python3
# ============================================================================
# layout_picture.py : small PNG of a routed layout
# ============================================================================

import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay


# GDS layer, colour and stipple (1 hollow, 5 sparse dots)
LAYERS = [
    ("235/0", 0x000000, 1),
    ("20/0", 0x2040ff, 5),
    ("30/0", 0x20a040, 5),
    ("40/0", 0xff8000, 5),
    ("50/0", 0xd01010, 5),
]


def parse_arguments():
    parser = argparse.ArgumentParser(description="Draw a GDS into a small PNG with KLayout.")
    parser.add_argument("--gds", required=True, help="layout to draw")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--width", type=int, default=900, help="width in pixels")
    parser.add_argument("--limit-kb", type=int, default=200, help="largest file size in kB")
    return parser.parse_args()


def main():
    arguments = parse_arguments()

    view = lay.LayoutView()
    view.load_layout(arguments.gds, True)
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")

    # Routing layers only, stippled so that the lower ones show through.
    # Cell interiors and fill would only darken the picture.
    view.clear_layers()
    for source, colour, stipple in LAYERS:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{source}@1"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = stipple
        properties.width = 0
        view.insert_layer(view.end_layers(), properties)

    view.zoom_fit()
    box = view.box()

    width = arguments.width
    while True:
        view.save_image(arguments.out, width, max(1, round(width * box.height() / box.width())))
        size_kb = os.path.getsize(arguments.out) / 1024
        if size_kb <= arguments.limit_kb or width <= 200:
            break
        width = int(width * 0.8)
    if size_kb > arguments.limit_kb:
        sys.exit(f"layout_picture: {arguments.out} is {size_kb:.0f} kB")
    print(f"layout_picture: wrote {arguments.out}, {width} pixels wide, {size_kb:.0f} kB")


if __name__ == "__main__":
    main()
