#!/usr/bin/env python3
"""Draws the lane's picture from the boxes that flow/lane/picture.tcl writes."""
import argparse
import struct
import zlib

import numpy

COLOURS = {
    "strap_M5": (226, 226, 232),
    "strap_M6": (214, 220, 232),
    "logic": (150, 150, 150),
    "flop": (60, 110, 190),
    "clock": (200, 40, 40),
    "hold": (235, 140, 20),
    "macro": (120, 190, 90),
    "pin": (150, 0, 120),
    "spare": (0, 160, 160),
    "used": (230, 0, 130),
    "wire": (20, 20, 20),
}
ORDER = ["strap_M5", "strap_M6", "logic", "flop", "hold", "clock", "spare", "used", "macro", "wire", "pin"]


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("boxes")
    parser.add_argument("png")
    parser.add_argument("--scale", type=float, default=6.0, help="pixels per um")
    args = parser.parse_args()

    boxes = {kind: [] for kind in ORDER}
    die = None
    for line in open(args.boxes):
        kind, *values = line.split()
        values = [float(value) for value in values]
        if kind == "die":
            die = values
        elif kind in boxes:
            boxes[kind].append(values)
        else:
            raise SystemExit(f"picture: unknown kind {kind} in {args.boxes}")
    if die is None:
        raise SystemExit(f"picture: no die in {args.boxes}")

    x0, y0, x1, y1 = die
    width = int(round((x1 - x0) * args.scale)) + 1
    height = int(round((y1 - y0) * args.scale)) + 1
    image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)
    image[0, :] = image[-1, :] = image[:, 0] = image[:, -1] = (0, 0, 0)
    for kind in ORDER:
        for bx0, by0, bx1, by1 in boxes[kind]:
            left = int((bx0 - x0) * args.scale)
            right = max(left + 1, int(round((bx1 - x0) * args.scale)))
            top = height - max(1, int(round((by1 - y0) * args.scale)))
            bottom = height - int((by0 - y0) * args.scale)
            if kind == "pin":
                # pins are a few tens of nm, so each is drawn at least two pixels wide and six deep
                middle_x, middle_y = (left + right) // 2, (top + bottom) // 2
                left, right = min(left, middle_x), max(right, middle_x + 2)
                top, bottom = min(top, middle_y - 3), max(bottom, middle_y + 3)
            if kind == "wire":
                # the changed nets' wires are drawn at least two pixels wide
                right, bottom = max(right, left + 2), max(bottom, top + 2)
            image[max(top, 0):max(bottom, top + 1), max(left, 0):right] = COLOURS[kind]
        if kind == "macro":
            for bx0, by0, bx1, by1 in boxes[kind]:
                left, right = int((bx0 - x0) * args.scale), int(round((bx1 - x0) * args.scale))
                top, bottom = height - int(round((by1 - y0) * args.scale)), height - int((by0 - y0) * args.scale)
                image[top:bottom, left] = image[top:bottom, right - 1] = (40, 90, 30)
                image[top, left:right] = image[bottom - 1, left:right] = (40, 90, 30)
    write_png(args.png, image)


if __name__ == "__main__":
    main()
