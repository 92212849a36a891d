#!/usr/bin/env python3
"""Copy a GDS with the released logic cell nearest the die centre moved by a few sites."""

import argparse
import re
import sys

import klayout.db as db

SITE_WIDTH = 0.054
BOUNDARY = db.LayerInfo(100, 0)
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s*PLACED\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
NOT_LOGIC = re.compile(r"(FILLER|DECAP|TAPCELL)")


def logic_cells(def_file):
    """Name, master and place (um) of every placed logic cell that is not a spare."""
    cells = []
    scale = 1000.0
    with open(def_file) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("END COMPONENTS"):
                break
            match = COMPONENT.match(line)
            if match and not NOT_LOGIC.match(match.group(2)) and not match.group(1).startswith("spare_cell_"):
                name, master, x, y = match.groups()
                cells.append((name, master, float(x) / scale, float(y) / scale))
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--def", dest="def_file", default="build/spare/final.def", help="DEF of the source GDS")
    parser.add_argument("--sites", type=int, default=3)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.source)
    top = layout.top_cell()
    centre = top.dbbox().center()
    cells = logic_cells(args.def_file)
    if not cells:
        sys.exit(f"gds_cell_moved: no logic cell in {args.def_file}")
    name, master, x, y = min(cells, key=lambda cell: (db.DPoint(cell[2], cell[3]).distance(centre), cell[0]))

    # The DEF place is the lower left of the cell outline, drawn on the boundary layer
    boundary = layout.layer(BOUNDARY)
    chosen = None
    for instance in top.each_inst():
        if instance.cell.name == master:
            outline = instance.cell.dbbox_per_layer(boundary).transformed(instance.dcplx_trans)
            if abs(outline.left - x) < 1e-6 and abs(outline.bottom - y) < 1e-6:
                chosen = instance
                break
    if chosen is None:
        sys.exit(f"gds_cell_moved: {name} ({master}) at ({x:.3f}, {y:.3f}) um not found in {args.source}")

    shift = round(args.sites * SITE_WIDTH / layout.dbu)
    chosen.transform(db.Trans(db.Vector(shift, 0)))
    layout.write(args.target)
    print(f"gds_cell_moved: {name} ({master}) at ({x:.3f}, {y:.3f}) um moved {args.sites} sites "
          f"({shift * layout.dbu:.3f} um) east, written to {args.target}")


if __name__ == "__main__":
    main()
