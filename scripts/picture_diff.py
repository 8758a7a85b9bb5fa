"""Difference picture of two layout pictures of the same block.

Usage: picture_diff.py BEFORE.png AFTER.png OUT.png [--threshold N] [--scale S]

Both pictures come from the same save_image call (flow/final.tcl) on two
databases of one block, so they have the same size and scale. A pixel
counts as changed when one of its colour channels differs by more than the
threshold (default 12 of 255): the renderer blends overlapping layers in an
order that can move a channel by a few steps where nothing changed. The
output is the first picture in light grey with the changed pixels in red,
reduced by the scale factor (default 2; a block of S x S pixels is red when
any of its pixels changed). The counts and the box of the changed pixels are
printed. Reads and writes PNG through the klayout module, so it runs under
$PYTHON_EXE. Exits 1 when the pictures differ in size or cannot be read.
"""
import argparse
import sys

import klayout.lay as lay


def channels(pixel):
    return ((pixel >> 16) & 255, (pixel >> 8) & 255, pixel & 255)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("out")
    parser.add_argument("--threshold", type=int, default=12)
    parser.add_argument("--scale", type=int, default=2)
    args = parser.parse_args()

    try:
        before = lay.PixelBuffer.read_png(args.before)
        after = lay.PixelBuffer.read_png(args.after)
    except Exception as error:  # the klayout module raises RuntimeError
        print(f"ERROR: cannot read the pictures: {error}")
        return 1
    width, height = before.width(), before.height()
    if (width, height) != (after.width(), after.height()) or width == 0 or height == 0:
        print(f"ERROR: {args.before} is {width}x{height} and {args.after} is "
              f"{after.width()}x{after.height()}; the pictures must have one size")
        return 1

    scale = args.scale
    out = lay.PixelBuffer((width + scale - 1) // scale, (height + scale - 1) // scale)
    changed = 0
    blended = 0
    box = None
    for y0 in range(0, height, scale):
        for x0 in range(0, width, scale):
            grey = 0
            count = 0
            red = False
            for y in range(y0, min(y0 + scale, height)):
                for x in range(x0, min(x0 + scale, width)):
                    a = before.pixel(x, y)
                    b = after.pixel(x, y)
                    ca = channels(a)
                    grey += sum(ca) // 3
                    count += 1
                    if a == b:
                        continue
                    step = max(abs(p - q) for p, q in zip(ca, channels(b)))
                    if step <= args.threshold:
                        blended += 1
                        continue
                    changed += 1
                    red = True
                    if box is None:
                        box = [x, y, x, y]
                    else:
                        box = [min(box[0], x), min(box[1], y), max(box[2], x), max(box[3], y)]
            if red:
                colour = 0xFFFF0000
            else:
                v = grey // count // 3 + 170
                colour = 0xFF000000 | (v << 16) | (v << 8) | v
            out.set_pixel(x0 // scale, y0 // scale, colour)
    out.write_png(args.out)
    print(f"{width}x{height} pixels; {changed} changed by more than {args.threshold} "
          f"in a channel, {blended} by {args.threshold} or less")
    if box is None:
        print("no changed pixel")
    else:
        print(f"changed pixels within x {box[0]}..{box[2]}, y {box[1]}..{box[3]} (from the top left)")
    print(f"written {args.out}, {out.width()}x{out.height()}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
