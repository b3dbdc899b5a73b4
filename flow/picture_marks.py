# ------------------------------------------------------------------------------
# picture_marks.py  spare groups and changed cells marked on a picture
# ------------------------------------------------------------------------------
"""Draws a ring around each spare cell group of a DEF on a picture of its die,
and a dot on each cell that a list names (the cells of a functional ECO).

The picture must show exactly the die area, as picture.tcl draws it.
"""

import argparse
import re
import sys
from collections import defaultdict

import klayout.lay as lay

RING_COLOUR = 0xFF00E5FF
RING_SIZE = 11
RING_WIDTH = 2
DOT_COLOUR = 0xFFFF2020
DOT_SIZE = 5


class MarkError(Exception):
    pass


def read_def(path, pattern):
    units = None
    die = None
    groups = defaultdict(list)
    group_name = re.compile(pattern)
    placed = re.compile(r"^\s*-\s+(\S+)\s+\S+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                xs, ys = numbers[0::2], numbers[1::2]
                die = (min(xs), min(ys), max(xs), max(ys))
            else:
                match = placed.match(line)
                if match:
                    name = group_name.match(match.group(1))
                    if name:
                        groups[name.group(1)].append((int(match.group(2)), int(match.group(3))))
    if units is None or die is None:
        raise MarkError(f"{path}: no units or die area")
    return die, groups


def read_cells(path, names):
    wanted = {name.replace("\\", "") for name in names}
    places = {}
    placed = re.compile(r"^\s*-\s+(\S+)\s+\S+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as stream:
        for line in stream:
            match = placed.match(line)
            if match:
                name = match.group(1).replace("\\", "")
                if name in wanted:
                    places[name] = (int(match.group(2)), int(match.group(3)))
    missing = wanted - set(places)
    if missing:
        raise MarkError(f"{path}: {len(missing)} listed cells are not placed, {sorted(missing)[0]} among them")
    return list(places.values())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--picture", required=True)
    parser.add_argument("--group", default=r"(spare_g\d+)_", help="instance name pattern, group in brackets")
    parser.add_argument("--cells", help="file of cell names, one a line, each marked by a dot")
    arguments = parser.parse_args()

    die, groups = read_def(arguments.def_file, arguments.group)
    if not groups:
        raise MarkError(f"{arguments.def_file}: no instance matches {arguments.group}")

    picture = lay.PixelBuffer.read_png(arguments.picture)
    width, height = picture.width(), picture.height()
    x0, y0, x1, y1 = die
    half = RING_SIZE // 2
    for points in groups.values():
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        column = round((x - x0) / (x1 - x0) * (width - 1))
        row = round((y1 - y) / (y1 - y0) * (height - 1))
        for dx in range(-half, half + 1):
            for dy in range(-half, half + 1):
                if max(abs(dx), abs(dy)) <= half - RING_WIDTH:
                    continue
                px, py = column + dx, row + dy
                if 0 <= px < width and 0 <= py < height:
                    picture.set_pixel(px, py, RING_COLOUR)
    cells = []
    if arguments.cells:
        with open(arguments.cells) as stream:
            names = [line.strip() for line in stream if line.strip()]
        if not names:
            raise MarkError(f"{arguments.cells}: no cell names")
        cells = read_cells(arguments.def_file, names)
        half = DOT_SIZE // 2
        for x, y in cells:
            column = round((x - x0) / (x1 - x0) * (width - 1))
            row = round((y1 - y) / (y1 - y0) * (height - 1))
            for dx in range(-half, half + 1):
                for dy in range(-half, half + 1):
                    px, py = column + dx, row + dy
                    if 0 <= px < width and 0 <= py < height:
                        picture.set_pixel(px, py, DOT_COLOUR)
    picture.write_png(arguments.picture)
    print(f"marked {len(groups)} spare groups and {len(cells)} listed cells on {arguments.picture}")


if __name__ == "__main__":
    try:
        main()
    except MarkError as error:
        print(f"Error: {error}", file=sys.stderr)
        sys.exit(1)
