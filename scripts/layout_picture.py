#!/usr/bin/env python3
# Routed layout picture
"""Render the signal metals of a GDS to a PNG.

Usage: layout_picture.py LAYOUT.gds PICTURE.png [width_pixels]
Run with the Python that has the klayout module ($PYTHON_EXE).
"""

import os
import sys

import klayout.lay as lay


SIGNAL_LAYERS = [
    (20, 0x4f81bd),
    (30, 0xc0504d),
    (40, 0x9bbb59),
    (50, 0x8064a2),
    (60, 0xf79646),
    (70, 0x4bacc6),
]


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    layout, picture = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 1200
    if not os.path.isfile(layout):
        sys.exit(f"layout_picture: no layout at {layout}")

    # Load the layout and show the signal metals M2 to M7 only
    # The M8 and M9 mesh and the cells' front-end layers would cover everything below them.
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-flag", "false")
    index = view.load_layout(layout, True)
    view.clear_layers()
    for number, colour in SIGNAL_LAYERS:
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@1"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
        node.transparent = False
        view.insert_layer(view.end_layers(), node)
    boundary = lay.LayerPropertiesNode()
    boundary.source = "235/5@1"
    boundary.frame_color = 0x000000
    boundary.dither_pattern = 1
    view.insert_layer(view.end_layers(), boundary)
    view.max_hier()
    view.zoom_fit()

    # Draw at the die's aspect ratio
    box = view.cellview(index).layout().top_cell().dbbox()
    height = max(1, int(width * box.height() / box.width()))
    view.resize(width, height)
    view.zoom_fit()
    view.save_image(picture, width, height)
    print(f"layout_picture: wrote {picture}, {width} x {height} pixels")


if __name__ == "__main__":
    main()
