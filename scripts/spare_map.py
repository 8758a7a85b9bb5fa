#!/usr/bin/env python3
"""Draws the spare clusters of a DEF over its placed cells.

    spare_map.py OUT.png FINAL.def [BOUND_UM]

Logic cells are grey, macros blue, spares and their tie cells red, and each
cluster's centre gets a circle of BOUND_UM (default 20) in orange.
"""
import math
import os
import re
import sys

import numpy as np

from flavour_map import widths_from_lef, write_png

SCALE = 4  # pixels per um
SKIPPED = re.compile(r"^(FILLER|DECAP|TAPCELL)")
SPARE = re.compile(r"^spare_(c\d+)_")


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    bound = float(sys.argv[3]) if len(sys.argv) == 4 else 20.0
    lefs = os.environ.get("SC_LEF", "").split() + os.environ.get("ADDITIONAL_LEFS", "").split()
    if not lefs:
        sys.exit("spare_map: SC_LEF and ADDITIONAL_LEFS are not set (source the build's orfs.env)")
    sizes = widths_from_lef(lefs)

    text = open(sys.argv[2]).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    start = text.index("\nCOMPONENTS ")
    section = text[start:text.index("\nEND COMPONENTS", start)]

    width = int((die[2] - die[0]) / units * SCALE) + 1
    height = int((die[3] - die[1]) / units * SCALE) + 1
    image = np.full((height, width, 3), 255, dtype=np.uint8)
    spares = []
    clusters = {}
    for match in re.finditer(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", section):
        name, master = match.group(1), match.group(2)
        if SKIPPED.match(master):
            continue
        size = sizes.get(master)
        if size is None:
            sys.exit(f"spare_map: no size for {master}")
        left = int((int(match.group(3)) - die[0]) / units * SCALE)
        bottom = int((int(match.group(4)) - die[1]) / units * SCALE)
        right = max(left + 1, int(left + size[0] * SCALE))
        top = max(bottom + 1, int(bottom + size[1] * SCALE))
        spare = SPARE.match(name)
        if spare:
            spares.append((left, bottom, right, top))
            centre = ((left + right) / 2, (bottom + top) / 2)
            clusters.setdefault(spare.group(1), []).append(centre)
            continue
        colour = (31, 119, 180) if "fakeram" in master else (200, 200, 200)
        image[height - top:height - bottom, left:right] = colour
    if not spares:
        sys.exit(f"spare_map: no spare in {sys.argv[2]}")

    # Spares drawn at least 3 pixels wide, so that each cluster shows
    for left, bottom, right, top in spares:
        image[max(0, height - top - 1):height - bottom + 1, max(0, left - 1):right + 1] = (214, 39, 40)

    radius = bound * SCALE
    for centres in clusters.values():
        cx = sum(x for x, _ in centres) / len(centres)
        cy = sum(y for _, y in centres) / len(centres)
        for step in range(720):
            angle = step * math.pi / 360
            x = int(cx + radius * math.cos(angle))
            y = int(height - (cy + radius * math.sin(angle)))
            if 0 <= x < width and 0 <= y < height:
                image[y, x] = (255, 127, 14)
    write_png(sys.argv[1], image)
    print(f"{sys.argv[2]}: {len(spares)} spare and tie cells in {len(clusters)} clusters")


if __name__ == "__main__":
    main()
