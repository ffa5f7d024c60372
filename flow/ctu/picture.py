# ============================================================================
# picture.py : small PNG of the ctu layout
# ============================================================================

import argparse
import os

import klayout.db as db
import klayout.lay as lay


DRAWN_LAYERS = [
    (235, 0x808080),
    (20, 0x4060c0),
    (30, 0x40a040),
    (40, 0xc08020),
    (50, 0xc04040),
    (60, 0x8040c0),
    (70, 0x20a0a0),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=1400)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Cells and partitions are drawn from their abstracts, so the picture
    # needs no GDS of the partitions.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in args.lef]
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.macro_resolution_mode = 1

    view = lay.LayoutView()
    view.load_layout(os.path.abspath(args.def_file), options, True)
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")

    # Only the routing layers of the top and the cell outlines are drawn.
    # Rails, fill and the supply mesh above M7 would hide the rest.
    view.clear_layers()
    layout = view.cellview(0).layout()
    for number, colour in DRAWN_LAYERS:
        index = layout.find_layer(number, 0)
        if index is None:
            continue
        props = lay.LayerPropertiesNode()
        props.source = f"{number}/0"
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 1 if number != 235 else 5
        view.insert_layer(view.end_layers(), props)

    top = layout.top_cell()
    box = top.dbbox()
    view.zoom_box(box)
    height = max(1, int(args.width * box.height() / box.width()))
    view.save_image(args.out, args.width, height)
    print(f"picture: {args.out}, {args.width} x {height} px, {os.path.getsize(args.out)} bytes")


if __name__ == "__main__":
    main()
