#!/usr/bin/env python3
"""Draw static drop maps from the sign-off's ir/NET.voltage.csv files as one PNG.

usage: ir_map.py OUT.png SUPPLY_VOLTS SCALE_MV IR_FOLDER [IR_FOLDER ...]

Each folder gives a row of two panels, VDD then VSS. A pixel is the worst drop
of the pins in a 0.5 um square, from black (none) through red to white (SCALE_MV
or more). Folders without both files stop the script.
"""

import csv
import struct
import sys
import zlib

PIXEL_UM = 0.5
GAP = 8


def read_drops(path, nominal):
    drops = {}
    width = height = 0.0
    with open(path, newline="") as handle:
        rows = csv.DictReader(handle)
        for row in rows:
            x = float(row["X location"])
            y = float(row["Y location"])
            drop = abs(float(row["Voltage"]) - nominal)
            key = (int(x / PIXEL_UM), int(y / PIXEL_UM))
            drops[key] = max(drops.get(key, 0.0), drop)
            width = max(width, x)
            height = max(height, y)
    if not drops:
        sys.exit(f"no pins in {path}")
    return drops, int(width / PIXEL_UM) + 2, int(height / PIXEL_UM) + 2


def colour(drop_mv, scale_mv):
    level = min(drop_mv / scale_mv, 1.0)
    red = min(1.0, 2.0 * level)
    other = max(0.0, 2.0 * level - 1.0)
    return bytes((int(255 * red), int(255 * other), int(255 * other)))


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + pixels[row * width * 3:(row + 1) * width * 3] for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    out, volts, scale_mv, folders = sys.argv[1], float(sys.argv[2]), float(sys.argv[3]), sys.argv[4:]
    panels = []
    for folder in folders:
        row = []
        for net, nominal in (("VDD", volts), ("VSS", 0.0)):
            row.append(read_drops(f"{folder}/{net}.voltage.csv", nominal))
        panels.append(row)
    panel_width = max(width for row in panels for _, width, _ in row)
    panel_height = max(height for row in panels for _, _, height in row)
    width = 2 * panel_width + GAP
    height = len(panels) * panel_height + (len(panels) - 1) * GAP
    pixels = bytearray(b"\x40\x40\x40" * width * height)
    for row_index, row in enumerate(panels):
        for column, (drops, _, _) in enumerate(row):
            left = column * (panel_width + GAP)
            top = row_index * (panel_height + GAP)
            for x in range(panel_width):
                for y in range(panel_height):
                    drop = drops.get((x, y), 0.0)
                    offset = ((top + panel_height - 1 - y) * width + left + x) * 3
                    pixels[offset:offset + 3] = colour(1000.0 * drop, scale_mv)
    write_png(out, width, height, bytes(pixels))


if __name__ == "__main__":
    main()
