#!/usr/bin/env python3
# Routed layout picture
"""Render a GDS with the kit's layer colours to a PNG.

Usage: layout_picture.py LAYOUT.gds PICTURE.png [width_pixels]
Run with the Python that has the klayout module ($PYTHON_EXE).
"""

import os
import sys

import klayout.lay as lay


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    layout, picture = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 1200
    properties = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/KLayout/asap7.lyp")
    if not os.path.isfile(layout):
        sys.exit(f"layout_picture: no layout at {layout}")

    # Load the layout with the kit's colours, all hierarchy levels shown
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(layout, True)
    view.load_layer_props(properties)
    view.max_hier()
    view.zoom_fit()

    # Draw at the die's aspect ratio
    box = view.box()
    height = max(1, int(width * box.height() / box.width()))
    view.save_image(picture, width, height)
    print(f"layout_picture: wrote {picture}, {width} x {height} pixels")


if __name__ == "__main__":
    main()
