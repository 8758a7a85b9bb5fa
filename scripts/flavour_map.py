#!/usr/bin/env python3
"""Draws the threshold-voltage flavour of every placed cell of one or more DEF files, side by side.

    flavour_map.py OUT.png A.def [B.def ...]

SLVT cells are red, LVT amber, RVT grey, macros blue; fill, tap and tie cells are left out.
"""
import re
import struct
import sys
import zlib

import numpy as np

SCALE = 4  # pixels per um
COLOURS = {"SL": (214, 39, 40), "L": (255, 176, 0), "R": (150, 150, 150), "macro": (31, 119, 180)}
SKIPPED = re.compile(r"^(FILLER|DECAP|TAPCELL|TIE)")


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    start = text.index("\nCOMPONENTS ")
    section = text[start:text.index("\nEND COMPONENTS", start)]
    cells = []
    for match in re.finditer(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", section):
        master = match.group(2)
        if SKIPPED.match(master):
            continue
        flavour = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
        cells.append((master, flavour.group(1) if flavour else "macro", int(match.group(3)), int(match.group(4))))
    if not cells:
        sys.exit(f"flavour_map: no placed cells in {path}")
    return units, die, cells


def widths_from_lef(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)\s*$.*?SIZE ([0-9.]+) BY ([0-9.]+)", text, re.S | re.M):
            sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return sizes


def draw(units, die, cells, sizes):
    width = int((die[2] - die[0]) / units * SCALE) + 1
    height = int((die[3] - die[1]) / units * SCALE) + 1
    image = np.full((height, width, 3), 255, dtype=np.uint8)
    for master, flavour, x, y in sorted(cells, key=lambda cell: cell[1] != "macro"):
        size = sizes.get(master)
        if size is None:
            sys.exit(f"flavour_map: no size for {master}")
        left = int((x - die[0]) / units * SCALE)
        bottom = int((y - die[1]) / units * SCALE)
        right = max(left + 1, int(left + size[0] * SCALE))
        top = max(bottom + 1, int(bottom + size[1] * SCALE))
        image[height - top:height - bottom, left:right] = COLOURS[flavour]
    return image


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    import os
    lefs = os.environ.get("SC_LEF", "").split() + os.environ.get("ADDITIONAL_LEFS", "").split()
    if not lefs:
        sys.exit("flavour_map: SC_LEF and ADDITIONAL_LEFS are not set (source the build's orfs.env)")
    sizes = widths_from_lef(lefs)
    images = [draw(*read_def(path), sizes) for path in sys.argv[2:]]
    gap = np.full((images[0].shape[0], 20, 3), 255, dtype=np.uint8)
    joined = images[0]
    for image in images[1:]:
        joined = np.concatenate([joined, gap, image], axis=1)
    write_png(sys.argv[1], joined)
    for path, image in zip(sys.argv[2:], images):
        counts = {}
        for _, flavour, _, _ in read_def(path)[2]:
            counts[flavour] = counts.get(flavour, 0) + 1
        print(f"{path}: " + ", ".join(f"{name} {counts.get(name, 0)}" for name in ("SL", "L", "R", "macro")))


if __name__ == "__main__":
    main()
