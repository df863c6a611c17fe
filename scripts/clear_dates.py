#!/usr/bin/env python3
# Hand-off dates
"""Copy a GDS or SPEF with the time of writing taken out, so that a rebuild gives the same bytes.

Usage:
  clear_dates.py gds IN.gds OUT.gds
      BGNLIB and BGNSTR dates written as zero, as KLayout writes them without timestamps
  clear_dates.py spef IN.spef OUT.spef
      header *DATE line written as *DATE "not recorded"
"""

import os
import shutil
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04
SPEF_DATE = b'*DATE "not recorded"\n'


def clear_gds(source, target):
    with open(source, "rb") as file:
        data = bytearray(file.read())
    counts = {BGNLIB: 0, BGNSTR: 0}
    position = 0

    # Walk the records and zero the twelve date words of each library and structure
    while position < len(data):
        if position + 4 > len(data):
            sys.exit(f"clear_dates: {source}: record cut short at byte {position}")
        length, kind = struct.unpack_from(">HB", data, position)
        if length < 4 or length % 2 or position + length > len(data):
            sys.exit(f"clear_dates: {source}: bad record length {length} at byte {position}")
        if kind in counts:
            if length != 28:
                sys.exit(f"clear_dates: {source}: date record of {length} bytes at byte {position}")
            data[position + 4:position + 28] = bytes(24)
            counts[kind] += 1
        position += length
        # Stop at the library end, since writers may pad the last block with zeros.
        if kind == ENDLIB:
            break
    if counts[BGNLIB] != 1:
        sys.exit(f"clear_dates: {source}: {counts[BGNLIB]} BGNLIB records, expected 1")

    with open(target + ".part", "wb") as file:
        file.write(data)
    os.replace(target + ".part", target)
    print(f"clear_dates: {source}: dates of 1 library and {counts[BGNSTR]} structures set to zero, wrote {target}")


def clear_spef(source, target):
    with open(source, "rb") as reader, open(target + ".part", "wb") as writer:
        found = False

        # Replace the date in the header, which ends at the first blank line
        for line in reader:
            if line.startswith(b"*DATE"):
                line = SPEF_DATE
                found = True
            writer.write(line)
            if not line.strip():
                break

        # Copy the name map and nets unchanged
        shutil.copyfileobj(reader, writer, 16 << 20)
    os.replace(target + ".part", target)
    state = "replaced" if found else "not present, nothing replaced"
    print(f"clear_dates: {source}: header *DATE line {state}, wrote {target}")


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("gds", "spef"):
        sys.exit(__doc__)
    kind, source, target = sys.argv[1:]
    if not os.path.isfile(source):
        sys.exit(f"clear_dates: no file at {source}")
    if kind == "gds":
        clear_gds(source, target)
    else:
        clear_spef(source, target)


if __name__ == "__main__":
    main()
