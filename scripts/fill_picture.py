#!/usr/bin/env python3
"""Draw a region of a filled stream: Metal2 and Metal3 wires in full colour, their fill in a lighter tone."""

import argparse
import sys

import klayout.db as db
import klayout.lay as lay

# Stream layer, datatype, colour and dither pattern of each drawn layer
LAYERS = [
    (10, 0, 0x3060ff, 0, "Metal2"),
    (10, 22, 0x9fb4ff, 0, "Metal2 fill"),
    (30, 0, 0xff3030, 0, "Metal3"),
    (30, 22, 0xffa0a0, 0, "Metal3 fill"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--area", type=float, nargs=4, required=True, metavar=("X0", "Y0", "X1", "Y1"),
                        help="region in um")
    parser.add_argument("--width", type=int, default=900)
    arguments = parser.parse_args()

    view = lay.LayoutView()
    view.load_layout(arguments.gds)
    view.max_hier()
    view.clear_layers()
    layout = view.active_cellview().layout()
    for layer, datatype, colour, pattern, name in LAYERS:
        if layout.find_layer(layer, datatype) is None:
            sys.exit(f"fill picture: {arguments.gds} has nothing on {layer}/{datatype}")
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layer}/{datatype}@1"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = pattern
        properties.name = name
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    x0, y0, x1, y1 = arguments.area
    view.zoom_box(db.DBox(x0, y0, x1, y1))
    height = int(round(arguments.width * (y1 - y0) / (x1 - x0)))
    view.save_image(arguments.png, arguments.width, height)
    print(f"fill picture: {arguments.png}, {x1 - x0:g} x {y1 - y0:g} um of {arguments.gds}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
