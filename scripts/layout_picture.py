#!/usr/bin/env python3
# Layout pictures
"""Draw a layout as a PNG.

Usage:
  layout_picture.py LAYOUT.gds PICTURE.png [width_pixels]
      signal metals M2 to M7 of a routed GDS
  layout_picture.py --floorplan LAYOUT.def PICTURE.png [width_pixels] [--wires LAYOUT.gds]
                    [--mark NAMES --mark-label LABEL]
      macro row labelled by type, channels, cell band and pin edges of a DEF, with the signal
      wires of a routed GDS drawn faintly underneath, and each cell named in the file NAMES (one
      instance name a line) marked by a ring, counted in the legend under LABEL
  layout_picture.py --density LAYOUT.def PICTURE.png [width_pixels] [--congestion REPORT]
      standard-cell density of a placed DEF, with the overflowed global-route cells of a
      congestion report marked

Run with the Python that has the klayout module ($PYTHON_EXE). Cell and macro sizes come from
the LEF files in $FLOW_HOME/platforms/asap7/lef (or --lef-dir).
"""

import argparse
import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay


SIGNAL_LAYERS = [
    (20, 0x4f81bd),
    (30, 0xc0504d),
    (40, 0x9bbb59),
    (50, 0x8064a2),
    (60, 0xf79646),
    (70, 0x4bacc6),
]
MACRO_COLOURS = {
    "fakeram_256x128": 0x4f81bd,
    "fakeram_256x64": 0x9bbb59,
    "fakeram7_256x32": 0xf79646,
}
PIN_GROUPS = [
    ("c0", "core 0", 0x1f77b4),
    ("c1", "core 1", 0x2ca02c),
    ("c2", "core 2", 0x1f77b4),
    ("c3", "core 3", 0x2ca02c),
    ("fab", "fabric", 0xd62728),
]
WEST_COLOUR = 0x9467bd
BAND_COLOUR = 0xfff2cc
CHANNEL_COLOUR = 0xdde7f3
WIRE_COLOUR = 0xa0a0a0
DENSITY_LEVELS = [
    (0.30, 0xfff5eb),
    (0.45, 0xfdd0a2),
    (0.60, 0xfdae6b),
    (0.75, 0xfd8d3c),
    (0.90, 0xe6550d),
    (9.99, 0xa63603),
]
CONGESTION_COLOUR = 0x0000ff
MARK_COLOUR = 0xd00000
MARK_RADIUS = 1.6
TEXT_SIZE = 4.0
SANS_SERIF_FONT = "2"
BIN_SIZE = 4.32


def read_lef_sizes(lef_dir):
    """Return {master: (width, height, is_block)} from every LEF in lef_dir."""
    sizes = {}
    blocks = set()
    files = sorted(glob.glob(os.path.join(lef_dir, "*.lef")))
    if not files:
        sys.exit(f"layout_picture: no LEF files in {lef_dir}")
    for path in files:
        name = None
        with open(path) as file:
            for line in file:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO":
                    name = fields[1]
                elif name and fields[0] == "CLASS" and fields[1] == "BLOCK":
                    blocks.add(name)
                elif name and fields[0] == "SIZE":
                    sizes[name] = (float(fields[1]), float(fields[3]))
                elif name and fields[0] == "END" and len(fields) > 1 and fields[1] == name:
                    name = None
    return {name: (width, height, name in blocks) for name, (width, height) in sizes.items()}


def statements(lines):
    """Yield the ';'-terminated statements of a DEF section."""
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    """Read the die, rows, placed components and pins of a DEF, in microns."""
    design = {"die": None, "rows": [], "components": [], "pins": []}
    component = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    pin = re.compile(r"-\s+(\S+)\s+\+\s+NET.*?\+\s+LAYER\s+(\w+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                     r".*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    scale = 1000.0
    with open(path) as file:
        section = None
        body = []
        for line in file:
            fields = line.split()
            if not fields:
                continue
            if section:
                if fields[0] == "END" and len(fields) > 1 and fields[1] == section:
                    parse_section(design, section, body, component, pin, scale)
                    section, body = None, []
                elif section in ("COMPONENTS", "PINS"):
                    body.append(line)
                continue
            if fields[0] == "UNITS":
                scale = float(fields[3])
            elif fields[0] == "DIEAREA":
                numbers = [int(value) / scale for value in re.findall(r"-?\d+", line)]
                design["die"] = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif fields[0] == "ROW":
                x, y, count, step = int(fields[3]), int(fields[4]), int(fields[7]), int(fields[11])
                design["rows"].append((x / scale, y / scale, (x + count * step) / scale))
            elif fields[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS", "VIAS"):
                section = fields[0]
    if design["die"] is None:
        sys.exit(f"layout_picture: no DIEAREA in {path}")
    print(f"layout_picture: read {path}: {len(design['components'])} components, {len(design['pins'])} pins, "
          f"{len(design['rows'])} rows")
    return design


def parse_section(design, section, body, component, pin, scale):
    for statement in statements(body):
        if section == "COMPONENTS":
            match = component.search(statement)
            if match:
                name, master, x, y, orient = match.groups()
                design["components"].append((name, master, int(x) / scale, int(y) / scale, orient))
        elif section == "PINS":
            match = pin.search(statement)
            if match and "USE POWER" not in statement and "USE GROUND" not in statement:
                name, layer, ax, ay, bx, by, x, y, orient = match.groups()
                if orient not in ("N", "S", "FN", "FS"):
                    ax, ay, bx, by = ay, ax, by, bx
                x, y = int(x) / scale, int(y) / scale
                design["pins"].append((name, layer, x + min(int(ax), int(bx)) / scale, y + min(int(ay), int(by)) / scale,
                                       x + max(int(ax), int(bx)) / scale, y + max(int(ay), int(by)) / scale))


def placed_boxes(design, sizes):
    """Return (name, master, box, is_block) for every placed component."""
    boxes = []
    missing = set()
    for name, master, x, y, orient in design["components"]:
        if master not in sizes:
            missing.add(master)
            continue
        width, height, block = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.append((name, master, db.DBox(x, y, x + width, y + height), block))
    if missing:
        sys.exit(f"layout_picture: no LEF size for {', '.join(sorted(missing))}")
    return boxes


class Picture:
    """An overlay layout drawn by a layout view, layer by layer."""

    def __init__(self, wires=None):
        self.view = lay.LayoutView()
        settings = {
            "background-color": "#ffffff",
            "grid-visible": "false",
            "cell-box-flag": "false",
            "ghost-cells-visible": "false",
            "text-visible": "true",
            "text-font": SANS_SERIF_FONT,
            "text-color": "#000000",
            "text-lazy-rendering": "false",
            "default-text-size": str(TEXT_SIZE),
            "apply-text-trans": "true",
        }
        for key, value in settings.items():
            self.view.set_config(key, value)
        if wires:
            options = db.LoadLayoutOptions()
            options.text_enabled = False
            index = self.view.load_layout(wires, options, True)
        else:
            index = self.view.create_layout(True)
        self.layout = self.view.cellview(index).layout()
        if wires:
            self.top = self.layout.top_cell()
        else:
            self.layout.dbu = 0.001
            self.top = self.layout.create_cell("picture")
            self.view.select_cell(self.top.cell_index(), index)
        self.view.clear_layers()
        self.next_layer = 1000
        self.texts = []

    def layer(self, colour, frame=None, dither=0, width=1):
        number = self.next_layer
        self.next_layer += 1
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@1"
        node.fill_color = colour
        node.frame_color = colour if frame is None else frame
        node.dither_pattern = dither
        node.width = width
        node.transparent = False
        # A layer added later is drawn over the earlier ones.
        self.view.insert_layer(self.view.end_layers(), node)
        return self.top.shapes(self.layout.layer(number, 0))

    def faint_wires(self):
        # Stipple the wires without frames, so that the fills below show through
        for number, _ in SIGNAL_LAYERS:
            node = lay.LayerPropertiesNode()
            node.source = f"{number}/0@1"
            node.fill_color = WIRE_COLOUR
            node.frame_color = WIRE_COLOUR
            node.dither_pattern = 3
            node.transparent = False
            node.width = 0
            self.view.insert_layer(self.view.end_layers(), node)

    def text(self, label, x, y, vertical=False, size=TEXT_SIZE):
        rotation = db.DTrans.R90 if vertical else db.DTrans.R0
        text = db.DText(label, db.DTrans(rotation, db.DVector(x, y)))
        text.size = size
        text.halign = db.DText.HAlignCenter
        text.valign = db.DText.VAlignCenter
        self.texts.append(text)

    def save(self, path, frame, width):
        labels = self.layer(0x000000)
        for text in self.texts:
            labels.insert(text)
        height = max(1, int(width * frame.height() / frame.width()))
        self.view.max_hier()
        self.view.resize(width, height)
        self.view.zoom_box(frame)
        self.view.save_image(path, width, height)
        print(f"layout_picture: wrote {path}, {width} x {height} pixels, {os.path.getsize(path) // 1024} KB")


def text_length(label, size=TEXT_SIZE):
    return 0.8 * size * len(label)


def macro_label(master):
    return master.replace("fakeram7_", "").replace("fakeram_", "")


def band_box(design):
    """Return the box that the rows cover, or None."""
    rows = design["rows"]
    if not rows:
        return None
    levels = sorted({y for _, y, _ in rows})
    height = min((b - a for a, b in zip(levels, levels[1:])), default=0.27)
    return db.DBox(min(x for x, _, _ in rows), levels[0], max(x for _, _, x in rows), levels[-1] + height)


def legend(picture, entries, y, x=4.0, right=None):
    """Draw rows of swatches with labels below the die, and return the last row's height.

    An entry that would run past right starts a new row.
    """
    start = x
    for colour, label, dither in entries:
        length = text_length(label)
        if right is not None and x > start and x + 9.0 + length > right:
            x = start
            y -= 7.0
        hollow = dither == 1
        swatch = picture.layer(colour, frame=colour if hollow else 0x404040, dither=dither, width=2 if hollow else 1)
        swatch.insert(db.DBox(x, y - 2.0, x + 6.0, y + 2.0))
        picture.text(label, x + 9.0 + length / 2, y)
        x += 15.0 + length
    return y


def draw_floorplan(args):
    design = read_def(args.layout)
    boxes = placed_boxes(design, read_lef_sizes(args.lef_dir))
    macros = [entry for entry in boxes if entry[3]]
    if not macros:
        sys.exit(f"layout_picture: no macros placed in {args.layout}")
    die = db.DBox(*design["die"])
    picture = Picture(args.wires)

    # Fill the cell band and, behind the macros, the routing-only rest of the macro band
    cells = band_box(design)
    if cells:
        picture.layer(BAND_COLOUR).insert(cells)
    core_left = cells.left if cells else die.left
    core_right = cells.right if cells else die.right
    bottom = min(box.bottom for _, _, box, _ in macros)
    top = max(box.top for _, _, box, _ in macros)
    picture.layer(CHANNEL_COLOUR).insert(db.DBox(core_left, bottom, core_right, top))

    # Show the routed signal wires faintly over the band
    if args.wires:
        picture.faint_wires()

    # Fill the macros by type and label them
    for master in sorted({master for _, master, _, _ in macros}):
        shapes = picture.layer(MACRO_COLOURS.get(master, 0x808080), frame=0x202020)
        for _, _, box, _ in (entry for entry in macros if entry[1] == master):
            shapes.insert(box)
            picture.text(macro_label(master), box.center().x, box.center().y, vertical=True,
                         size=min(TEXT_SIZE, 0.45 * box.width()))

    # Mark the south pin groups and the west pins in the die margin
    pins = {}
    for name, _, ax, ay, bx, by in design["pins"]:
        if ay <= die.bottom + 1e-3:
            group = name.split("_")[0] if re.match(r"(c\d|fab)_", name) else "other"
            pins.setdefault(group, []).append((ax, bx))
        elif ax <= die.left + 1e-3:
            pins.setdefault("west", []).append((ay, by))
    margin = max(core_left - die.left, 1.0)
    previous = die.left
    for group, label, colour in PIN_GROUPS:
        if group not in pins:
            continue
        shapes = picture.layer(colour)
        left = min(a for a, _ in pins[group])
        right = max(b for _, b in pins[group])
        shapes.insert(db.DBox(left, die.bottom, right, die.bottom + margin))
        label = f"{label}: {len(pins[group])} pins"
        middle = min((left + right) / 2, die.right - 1.0 - text_length(label) / 2)
        # Raise a label that would run into the one before it
        raised = middle - text_length(label) / 2 < previous + 2.0
        picture.text(label, middle, die.bottom + (10.0 if raised else 5.0))
        previous = middle + text_length(label) / 2
    if "west" in pins:
        shapes = picture.layer(WEST_COLOUR)
        low = min(a for a, _ in pins["west"])
        high = max(b for _, b in pins["west"])
        shapes.insert(db.DBox(die.left, low, die.left + margin, high))
        label = f"west: {len(pins['west'])} pins"
        picture.text(label, die.left + 4.0 + text_length(label) / 2, (low + high) / 2)

    # Ring the marked cells
    marked = mark_boxes(args, boxes)
    if marked:
        rings = picture.layer(MARK_COLOUR, dither=1, width=2)
        for box in marked:
            centre = box.center()
            rings.insert(db.DPolygon(db.DBox(centre.x - MARK_RADIUS, centre.y - MARK_RADIUS,
                                             centre.x + MARK_RADIUS, centre.y + MARK_RADIUS)))

    # Outline the die and the core
    outline = picture.layer(0x000000, dither=1)
    outline.insert(db.DPolygon(die))

    # Add the legend under the die
    entries = [(MACRO_COLOURS[master], macro_label(master), 0) for master in MACRO_COLOURS]
    entries += [(CHANNEL_COLOUR, "routing only (channels, row ends)", 0), (BAND_COLOUR, "cell band", 0)]
    if args.wires:
        entries.append((WIRE_COLOUR, "signal wires M2 to M7", 3))
    if marked:
        entries.append((MARK_COLOUR, f"{args.mark_label} ({len(marked)})", 1))
    last = legend(picture, entries, die.bottom - 8.0, right=die.right)
    picture.save(args.picture, db.DBox(die.left - 2.0, last - 4.0, die.right + 2.0, die.top + 2.0), args.width)


def mark_boxes(args, boxes):
    """Return the boxes of the cells named in the --mark file; stop on a name not placed."""
    if not args.mark:
        return []
    with open(args.mark) as file:
        names = [line.strip() for line in file if line.strip() and not line.startswith("#")]
    if not names:
        sys.exit(f"layout_picture: no instance names in {args.mark}")
    placed = {name: box for name, _, box, _ in boxes}
    missing = [name for name in names if name not in placed]
    if missing:
        sys.exit(f"layout_picture: {len(missing)} of {len(names)} marked cells are not placed in "
                 f"{args.layout}: {', '.join(missing[:5])}")
    print(f"layout_picture: read {args.mark}: {len(names)} cells marked")
    return [placed[name] for name in names]


def read_congestion(path):
    """Return the boxes of the overflowed global-route cells in a congestion report."""
    boxes = []
    pattern = re.compile(r"bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)")
    with open(path) as file:
        for line in file:
            match = pattern.search(line)
            if match:
                boxes.append(db.DBox(*[float(value) for value in match.groups()]))
    print(f"layout_picture: read {path}: {len(boxes)} overflowed global-route cells")
    return boxes


def draw_density(args):
    design = read_def(args.layout)
    boxes = placed_boxes(design, read_lef_sizes(args.lef_dir))
    die = db.DBox(*design["die"])
    cells = band_box(design)
    if not cells:
        sys.exit(f"layout_picture: no rows in {args.layout}")
    left, bottom, right, top = cells.left, cells.bottom, cells.right, cells.top
    columns = int((right - left) / BIN_SIZE + 0.999)
    levels = int((top - bottom) / BIN_SIZE + 0.999)

    # Sum the cell area in each bin, fillers left out
    # A cell counts in the bin of its center, which is exact enough for cells under 2 um wide.
    area = [[0.0] * columns for _ in range(levels)]
    count = 0
    for _, master, box, block in boxes:
        if block or master.startswith("FILLER"):
            continue
        column = int((box.center().x - left) / BIN_SIZE)
        level = int((box.center().y - bottom) / BIN_SIZE)
        if 0 <= column < columns and 0 <= level < levels:
            area[level][column] += box.area()
            count += 1
    if count == 0:
        sys.exit(f"layout_picture: no standard cells placed in {args.layout}")
    picture = Picture()

    # Paint each bin by its density level
    shapes = [picture.layer(colour) for _, colour in DENSITY_LEVELS]
    for level in range(levels):
        for column in range(columns):
            box = db.DBox(left + column * BIN_SIZE, bottom + level * BIN_SIZE,
                          min(right, left + (column + 1) * BIN_SIZE), min(top, bottom + (level + 1) * BIN_SIZE))
            density = area[level][column] / box.area()
            index = next(i for i, (limit, _) in enumerate(DENSITY_LEVELS) if density < limit)
            shapes[index].insert(box)

    # Draw the macros in grey, labelled by type
    macros = picture.layer(0xc8c8c8, frame=0x404040)
    for _, master, box, block in boxes:
        if block:
            macros.insert(box)
            picture.text(macro_label(master), box.center().x, box.center().y, vertical=True,
                         size=min(TEXT_SIZE, 0.45 * box.width()))

    # Ring the overflowed global-route cells
    entries = []
    if args.congestion:
        cells = read_congestion(args.congestion)
        rings = picture.layer(CONGESTION_COLOUR, dither=1, width=2)
        for cell in cells:
            rings.insert(db.DPolygon(cell.enlarged(1.5, 1.5)))
        entries.append((CONGESTION_COLOUR, f"overflowed global-route cell ({len(cells)})", 1))

    # Outline the die and add the legend
    outline = picture.layer(0x000000, dither=1)
    outline.insert(db.DPolygon(die))
    low = 0.0
    for limit, colour in DENSITY_LEVELS:
        label = f"{low * 100:.0f}-{limit * 100:.0f}%" if limit < 1.5 else f">= {low * 100:.0f}%"
        entries.insert(len(entries) - (1 if args.congestion else 0), (colour, label, 0))
        low = limit
    legend(picture, entries, die.bottom - 8.0)
    print(f"layout_picture: {count} cells in {levels} x {columns} bins of {BIN_SIZE} um")
    picture.save(args.picture, db.DBox(die.left - 2.0, die.bottom - 12.0, die.right + 2.0, die.top + 2.0), args.width)


def draw_routed(args):
    # Load the layout and show the signal metals M2 to M7 only
    # The M8 and M9 mesh and the cells' front-end layers would cover everything below them.
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-flag", "false")
    index = view.load_layout(args.layout, True)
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
    height = max(1, int(args.width * box.height() / box.width()))
    view.resize(args.width, height)
    view.zoom_fit()
    view.save_image(args.picture, args.width, height)
    print(f"layout_picture: wrote {args.picture}, {args.width} x {height} pixels")


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("layout")
    parser.add_argument("picture")
    parser.add_argument("width", nargs="?", type=int, default=1200)
    mode = parser.add_mutually_exclusive_group()
    mode.add_argument("--floorplan", action="store_true")
    mode.add_argument("--density", action="store_true")
    parser.add_argument("--wires")
    parser.add_argument("--congestion")
    parser.add_argument("--mark")
    parser.add_argument("--mark-label", default="marked cells")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef"))
    args = parser.parse_args()
    if args.mark and not args.floorplan:
        sys.exit("layout_picture: --mark draws on a --floorplan picture only")
    for path in (args.layout, args.wires, args.congestion, args.mark):
        if path and not os.path.isfile(path):
            sys.exit(f"layout_picture: no file at {path}")

    if args.floorplan:
        draw_floorplan(args)
    elif args.density:
        draw_density(args)
    else:
        draw_routed(args)


if __name__ == "__main__":
    main()
