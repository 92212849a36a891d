#!/usr/bin/env python3
"""Mark each spare group of a routed DEF on its full layout picture, and the
spare cells that an edit list uses."""

import argparse
import collections
import re
import sys

import numpy

from edit_list import EditListError, read_edits
from thumbnail import read_ppm

PIXELS_PER_UM = 10
MARK_UM = 2.0
OUTLINE_PX = 4
GROUP = re.compile(r"^\s*-\s+((spare_cell_g\d+)_\S+)\s+\S+\s+\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
DIE = re.compile(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
UNITS = re.compile(r"^UNITS DISTANCE MICRONS\s+(\d+)")


def read_groups(path):
    """Die size (um), the mean cell origin of each group and each spare cell's origin (um)."""
    units = None
    die = None
    cells = collections.defaultdict(list)
    origins = {}
    with open(path) as stream:
        for line in stream:
            if units is None and (match := UNITS.match(line)):
                units = int(match.group(1))
            elif die is None and (match := DIE.match(line)):
                die = [int(value) for value in match.groups()]
            elif match := GROUP.match(line):
                cells[match.group(2)].append((int(match.group(3)), int(match.group(4))))
                origins[match.group(1)] = (int(match.group(3)), int(match.group(4)))
    if units is None or die is None or not cells:
        sys.exit(f"mark_spares: {path} has no units, die area or spare cells")
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    centres = {name: (sum(x for x, _ in points) / len(points) / units, sum(y for _, y in points) / len(points) / units)
               for name, points in cells.items()}
    origins = {name: (x / units, y / units) for name, (x, y) in origins.items()}
    return width, height, centres, origins


def used_spares(path):
    """Spare cells that an edit list names (new_net drivers, joined and moved pins)."""
    try:
        edits = read_edits(path)
    except EditListError as error:
        sys.exit(f"mark_spares: {error}")
    return {edit.instance for edit in edits if edit.instance.startswith("spare_cell_")}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("picture", help="full picture at 0.1 um a pixel (flow/picture.tcl)")
    parser.add_argument("def_file", help="routed DEF with spare groups")
    parser.add_argument("output", help="marked picture (PPM)")
    parser.add_argument("--reach", type=float, default=25.0, help="reach drawn around each group (um)")
    parser.add_argument("--edits", help="edit list whose spare cells are marked as used")
    args = parser.parse_args()

    pixels = read_ppm(args.picture).copy()
    rows, columns, _ = pixels.shape
    width, height, centres, origins = read_groups(args.def_file)

    # The picture centres the die in a margin of its own
    left = (columns - width * PIXELS_PER_UM) / 2
    bottom = (rows - height * PIXELS_PER_UM) / 2

    def to_pixel(x, y):
        return round(left + x * PIXELS_PER_UM), round(rows - bottom - y * PIXELS_PER_UM)

    # Reach of each group as a diamond outline, then the group as a square
    grid_y, grid_x = numpy.mgrid[0:rows, 0:columns]
    outline = numpy.zeros((rows, columns), bool)
    reach = args.reach * PIXELS_PER_UM
    for x, y in centres.values():
        column, row = to_pixel(x, y)
        distance = numpy.abs(grid_x - column) + numpy.abs(grid_y - row)
        outline |= (distance >= reach - OUTLINE_PX) & (distance <= reach)
    pixels[outline] = (pixels[outline] // 2 + numpy.array([127, 127, 0], numpy.uint8))
    half = round(MARK_UM * PIXELS_PER_UM)
    for x, y in centres.values():
        column, row = to_pixel(x, y)
        pixels[max(row - half, 0):row + half, max(column - half, 0):column + half] = (255, 0, 255)

    # Used spares as cyan squares on their own cells, drawn last
    used = used_spares(args.edits) if args.edits else set()
    missing = sorted(used - set(origins))
    if missing:
        sys.exit(f"mark_spares: the edit list names spares that the DEF lacks: {', '.join(missing)}")
    used_half = round(MARK_UM * PIXELS_PER_UM / 2)
    for name in used:
        column, row = to_pixel(*origins[name])
        pixels[max(row - used_half, 0):row + used_half, max(column - used_half, 0):column + used_half] = (0, 255, 255)

    with open(args.output, "wb") as stream:
        stream.write(f"P6\n{columns} {rows}\n255\n".encode())
        stream.write(pixels.tobytes())
    print(f"mark_spares: {len(centres)} groups and {len(used)} used spare cells marked on {args.output}")


if __name__ == "__main__":
    main()
