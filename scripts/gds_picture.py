#!/usr/bin/env python3
"""Render the routed top's GDS to a PNG: macros as outlines, the top's own routing and power on top."""
import argparse

import klayout.db as db
import klayout.lay as lay

# GDS layer numbers of the kit's metals, with a colour each
LAYERS = {
    "M2": ((20, 0), 0x4a7ebb),
    "M3": ((30, 0), 0x7bb661),
    "M4": ((40, 0), 0xd9a441),
    "M5": ((50, 0), 0xb05fb0),
    "M6": ((60, 0), 0x3fa7a0),
    "M7": ((70, 0), 0xc8553d),
    "M8": ((80, 0), 0x707070),
    "M9": ((90, 0), 0x303030),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("output")
    parser.add_argument("--width", type=int, default=1100)
    parser.add_argument("--layers", nargs="+", default=["M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"])
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    box = top.dbbox()
    height = int(args.width * box.height() / box.width())

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(args.gds, False)
    view.max_hier_levels = 2
    view.clear_layers()
    # Later entries are drawn over earlier ones, so the signal layers come
    # first and stippled, the supply straps and the outlines last
    for name in args.layers:
        (number, datatype), colour = LAYERS[name]
        props = lay.LayerPropertiesNode()
        props.source = f"{number}/{datatype}@1"
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 0 if name in ("M8", "M9") else 2
        props.width = 0
        view.insert_layer(view.end_layers(), props)
    boundary = lay.LayerPropertiesNode()
    boundary.source = "235/0@1"
    boundary.frame_color = 0x204080
    boundary.dither_pattern = 1
    boundary.width = 2
    view.insert_layer(view.end_layers(), boundary)
    view.zoom_box(box)
    view.save_image(args.output, args.width, height)
    print(f"{args.output}: {args.width} x {height} pixels, {box.width():.1f} x {box.height():.1f} um")


if __name__ == "__main__":
    main()
