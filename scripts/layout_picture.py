#!/usr/bin/env python3
# Layout picture

import colorsys
import hashlib
import struct
import sys
import zlib

import numpy as np


def unit_colour(name):
    hue = int(hashlib.md5(name.encode()).hexdigest()[:6], 16) / 0xFFFFFF
    red, green, blue = colorsys.hsv_to_rgb(hue, 0.6, 0.85)
    return (int(red * 255), int(green * 255), int(blue * 255))


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[y].tobytes() for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as output:
        output.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    outline_path, picture_path, pixels_per_um = sys.argv[1], sys.argv[2], float(sys.argv[3])
    print(f"Reading {outline_path}")
    shapes = [line.split() for line in open(outline_path)]
    die = [float(value) for value in shapes[0][1:5]]
    width = int(die[2] * pixels_per_um) + 1
    height = int(die[3] * pixels_per_um) + 1
    image = np.full((height, width, 3), 255, np.uint8)

    def draw(left, bottom, right, top, colour, filled=True):
        x0 = max(int(left * pixels_per_um), 0)
        x1 = min(int(right * pixels_per_um), width - 1)
        y0 = max(height - 1 - int(top * pixels_per_um), 0)
        y1 = min(height - 1 - int(bottom * pixels_per_um), height - 1)
        if filled:
            image[y0:y1 + 1, x0:x1 + 1] = colour
        else:
            image[y0, x0:x1 + 1] = colour
            image[y1, x0:x1 + 1] = colour
            image[y0:y1 + 1, x0] = colour
            image[y0:y1 + 1, x1] = colour

    # Draw cells by unit first, then macros, blockages and pins over them
    for kind, *fields in shapes[1:]:
        if kind == "cell":
            draw(*map(float, fields[:4]), unit_colour(fields[4]))
    for kind, *fields in shapes[1:]:
        left, bottom, right, top = map(float, fields[:4])
        if kind == "macro":
            draw(left, bottom, right, top, (60, 60, 60))
            draw(left, bottom, right, top, (0, 0, 0), filled=False)
        elif kind == "blockage":
            draw(left, bottom, right, top, (255, 160, 0) if fields[4] == "soft" else (220, 0, 0), filled=False)
        elif kind == "pin":
            draw(left - 0.3, bottom - 0.3, right + 0.3, top + 0.3, (0, 0, 255))
    draw(*die, (0, 0, 0), filled=False)

    write_png(picture_path, image)
    print(f"Wrote {picture_path}, {width} x {height} pixels")


if __name__ == "__main__":
    main()
