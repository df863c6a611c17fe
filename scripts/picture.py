#!/usr/bin/env python3
# Layout picture
"""Draw a placement dump as a PNG: standard cells coloured by unit, macros in grey.

Usage: picture.py DUMP PICTURE.png [width_pixels]
"""

import struct
import sys
import zlib

UNITS = [
    ("u_datapath", (214, 39, 40)),
    ("u_store", (31, 119, 180)),
    ("g_core[0]", (44, 160, 44)),
    ("g_core[1]", (152, 223, 138)),
    ("g_core[2]", (44, 160, 44)),
    ("g_core[3]", (152, 223, 138)),
    ("u_pattern", (255, 127, 14)),
    ("u_sequencer", (148, 103, 189)),
    ("u_regs", (148, 103, 189)),
    ("u_bridge", (140, 86, 75)),
    ("u_mbist", (227, 119, 194)),
]
OTHER = (190, 190, 190)
MACRO = (90, 90, 90)
BACKGROUND = (255, 255, 255)


def unit_colour(name):
    name = name.replace("\\", "")
    for prefix, colour in UNITS:
        if prefix in name.split(".")[0] or name.startswith(prefix):
            return colour
    return OTHER


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    dump, picture = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 1000
    with open(dump) as file:
        lines = file.read().split("\n")
    _, x0, y0, x1, y1, _ = lines[0].split()
    x0, y0, x1, y1 = int(x0), int(y0), int(x1), int(y1)
    scale = width / (x1 - x0)
    height = int((y1 - y0) * scale) + 1
    pixels = bytearray(BACKGROUND * (width * height))
    count = 0

    # Paint macros first, then cells over them
    entries = [line.split() for line in lines[1:] if line]
    entries.sort(key=lambda fields: fields[1] != "BLOCK")
    for name, kind, ax, ay, bx, by in entries:
        if kind.startswith("CORE_WELLTAP") or kind.startswith("CORE_SPACER"):
            continue
        colour = MACRO if kind == "BLOCK" else unit_colour(name)
        left = int((int(ax) - x0) * scale)
        right = max(left + 1, int((int(bx) - x0) * scale))
        if kind == "BLOCK":
            right -= 1
        top = height - 1 - int((int(by) - y0) * scale)
        bottom = height - 1 - int((int(ay) - y0) * scale)
        for y in range(max(0, top), min(height, bottom + 1)):
            for x in range(max(0, left), min(width, right)):
                offset = (y * width + x) * 3
                pixels[offset:offset + 3] = bytes(colour)
        count += 1
    write_png(picture, width, height, pixels)
    print(f"picture: {count} instances drawn into {picture} ({width} x {height})")


if __name__ == "__main__":
    main()
