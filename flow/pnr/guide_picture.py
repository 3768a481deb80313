#!/usr/bin/env python3
"""Picture of one net's global route guides, from one or more guide files"""

import sys

from picture import write_png

GRID = (235, 235, 235)
OUTLINE = (40, 40, 40)
STRAP = (200, 200, 200)
COLOURS = {'red': (200, 40, 40), 'blue': (40, 80, 200), 'green': (40, 150, 60)}


def guides(path, net, dbu):
    """Rectangles of NET in a guide file, in microns, M1 left out"""
    rectangles = []
    name = None
    found = False
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields in (['('], [')']):
                continue
            if len(fields) == 1:
                name = fields[0]
                continue
            if len(fields) != 5:
                raise SystemExit(f'guide_picture: unparsed line in {path}: {line.strip()}')
            if name == net:
                found = True
                if fields[4] != 'M1':
                    rectangles.append(tuple(int(value) / dbu for value in fields[:4]))
    if not found:
        raise SystemExit(f'guide_picture: no guide for {net} in {path}')
    return rectangles


def main():
    if len(sys.argv) < 8:
        raise SystemExit('usage: guide_picture.py PNG NET DIE_WIDTH DIE_HEIGHT SCALE STRAP_X0,PITCH '
                         'GUIDE:COLOUR ... [x0,y0,x1,y1 ...]')
    png, net = sys.argv[1], sys.argv[2]
    width, height, scale = float(sys.argv[3]), float(sys.argv[4]), float(sys.argv[5])
    strap_x0, strap_pitch = (float(value) for value in sys.argv[6].split(','))
    files = [arg.rsplit(':', 1) for arg in sys.argv[7:] if ':' in arg]
    outlines = [tuple(float(value) for value in arg.split(',')) for arg in sys.argv[7:] if ':' not in arg]
    columns, lines = int(width * scale) + 1, int(height * scale) + 1
    rows = [list(GRID) * columns for _ in range(lines)]

    def paint(column, line, colour):
        if 0 <= column < columns and 0 <= line < lines:
            rows[lines - 1 - line][3 * column:3 * column + 3] = colour

    # The M5 strap pairs, as thin grey columns
    x = strap_x0
    while x < width:
        for line in range(lines):
            paint(int(x * scale), line, STRAP)
        x += strap_pitch

    # Each file's guides of the net, in its colour
    for path, colour in files:
        rgb = COLOURS[colour]
        count = 0
        for x0, y0, x1, y1 in guides(path, net, 1000.0):
            for line in range(int(y0 * scale), int(y1 * scale) + 1):
                for column in range(int(x0 * scale), int(x1 * scale) + 1):
                    paint(column, line, rgb)
            count += 1
        print(f'guide_picture: {count} guides of {net} from {path} in {colour}')

    for x0, y0, x1, y1 in outlines:
        for column in range(int(x0 * scale), int(x1 * scale) + 1):
            paint(column, int(y0 * scale), OUTLINE)
            paint(column, int(y1 * scale), OUTLINE)
        for line in range(int(y0 * scale), int(y1 * scale) + 1):
            paint(int(x0 * scale), line, OUTLINE)
            paint(int(x1 * scale), line, OUTLINE)
    write_png(png, columns, lines, rows)
    print(f'guide_picture: wrote {png}')


if __name__ == '__main__':
    main()
