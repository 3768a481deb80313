#!/usr/bin/env python3
"""Layout picture of a placed level, with the cells of kind "new" in orange."""

import struct
import sys
import zlib

# Colours
WHITE = (255, 255, 255)
CELL = (60, 100, 170)
MACRO = (150, 150, 150)
EDGE = (40, 40, 40)
PIN = (200, 40, 30)
NEW = (235, 120, 0)


def write_png(path, width, height, rows):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main(boxes_path, png_path, longest):
    boxes = []
    with open(boxes_path) as handle:
        for line in handle:
            kind, *numbers = line.split()
            boxes.append((kind, [int(number) for number in numbers]))
    die = next(numbers for kind, numbers in boxes if kind == "die")
    scale = longest / max(die[2] - die[0], die[3] - die[1])
    width = max(1, round((die[2] - die[0]) * scale))
    height = max(1, round((die[3] - die[1]) * scale))

    # Sum the cell area that falls in each bin of a few pixels
    bin_pixels = 4
    columns = width // bin_pixels + 1
    rows = height // bin_pixels + 1
    coverage = [[0.0] * columns for _ in range(rows)]
    bin_area = (bin_pixels / scale) ** 2
    for kind, (x0, y0, x1, y1) in boxes:
        if kind not in ("cell", "new"):
            continue
        column = int((x0 + x1) / 2 * scale) // bin_pixels
        row = int((die[3] - (y0 + y1) / 2) * scale) // bin_pixels
        coverage[min(row, rows - 1)][min(column, columns - 1)] += (x1 - x0) * (y1 - y0) / bin_area

    # Shade each bin by its cell density
    pixels = [[WHITE] * width for _ in range(height)]
    for row in range(height):
        for column in range(width):
            share = min(1.0, coverage[row // bin_pixels][column // bin_pixels])
            if share > 0:
                pixels[row][column] = tuple(round(255 - share * (255 - tone)) for tone in CELL)

    # Fill macros and outline them and the die
    def rectangle(x0, y0, x1, y1, fill, edge):
        left = max(0, int(x0 * scale))
        right = min(width - 1, int(x1 * scale) - 1)
        top = max(0, int((die[3] - y1) * scale))
        bottom = min(height - 1, int((die[3] - y0) * scale) - 1)
        for row in range(top, bottom + 1):
            for column in range(left, right + 1):
                border = row in (top, bottom) or column in (left, right)
                if border and edge:
                    pixels[row][column] = edge
                elif fill:
                    pixels[row][column] = fill

    for kind, (x0, y0, x1, y1) in boxes:
        if kind == "macro":
            rectangle(x0, y0, x1, y1, MACRO, EDGE)
    rectangle(die[0], die[1], die[2], die[3], None, EDGE)

    # Mark the cells that an ECO added, where the boxes name them
    for kind, (x0, y0, x1, y1) in boxes:
        if kind == "new":
            rectangle(x0, y0, x1, y1, NEW, NEW)

    # Mark the pins
    for kind, (x0, y0, x1, y1) in boxes:
        if kind == "pin":
            column = min(width - 1, max(0, int((x0 + x1) / 2 * scale)))
            row = min(height - 1, max(0, int((die[3] - (y0 + y1) / 2) * scale)))
            pixels[row][column] = PIN

    write_png(png_path, width, height, [[tone for pixel in row for tone in pixel] for row in pixels])
    print("wrote %s, %d x %d pixels" % (png_path, width, height))


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], int(sys.argv[3]) if len(sys.argv) > 3 else 600)
