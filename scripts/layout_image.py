#!/usr/bin/env python3
"""PNG picture of a placed level from the boxes that scripts/layout_boxes.tcl writes."""

import argparse

import klayout.db as db
import klayout.lay as lay

# layer, fill colour and stipple of each kind, drawn in this order
KINDS = {
    "die": (1, 0xffffff, 1),
    "keepout": (2, 0xf0d080, 2),
    "block": (3, 0xb0b0b0, 0),
    "physical": (4, 0xd0d0d0, 0),
    "logic": (5, 0x3060c0, 0),
    "buffer": (6, 0x30a050, 0),
    "register": (7, 0xc03030, 0),
    "pin": (8, 0x000000, 0),
    "changed": (9, 0xff00ff, 0),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("boxes")
    parser.add_argument("png_file")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--window", type=float, nargs=4, metavar=("X1", "Y1", "X2", "Y2"),
                        help="the part to draw, in um")
    args = parser.parse_args()

    layout = db.Layout()
    top = layout.create_cell("placed")
    layers = {kind: layout.layer(layer, 0) for kind, (layer, _, _) in KINDS.items()}
    with open(args.boxes) as boxes:
        for line in boxes:
            kind, *values = line.split()
            if kind == "units":
                layout.dbu = 1.0 / int(values[0])
                continue
            top.shapes(layers[kind]).insert(db.Box(*map(int, values)))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    view.clear_layers()
    for kind, (layer, colour, stipple) in KINDS.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layer}/0@{index + 1}"
        properties.fill_color = colour
        properties.frame_color = 0x000000 if kind in ("die", "block") else colour
        properties.dither_pattern = stipple
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    if args.window:
        box = db.DBox(*args.window)
        view.zoom_box(box)
    else:
        view.zoom_fit()
        box = top.dbbox()
    height = max(1, round(args.width * box.height() / box.width()))
    view.save_image(args.png_file, args.width, height)


if __name__ == "__main__":
    main()
