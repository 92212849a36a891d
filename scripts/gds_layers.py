#!/usr/bin/env python3
"""Layer-by-layer XOR of two GDS releases, held to the rules of a metal-only fix."""

import argparse
import glob
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db

from edit_list import EditListError, read_edits

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

# M1 may change only this close to an edited pin (um). A new V1 on a pin
# brings an M1 enclosure of 18 by 22 nm, and an M1 patch of minimum area is
# 37 nm long at minimum width, so 0.1 um holds either with room while it
# reaches less than three M1 tracks (36 nm pitch) past the pin.
PIN_WINDOW = 0.1
TILE_SIZE = 20.0

ORIENTATIONS = {"N": db.DTrans.R0, "W": db.DTrans.R90, "S": db.DTrans.R180, "E": db.DTrans.R270,
                "FN": db.DTrans.M90, "FW": db.DTrans.M135, "FS": db.DTrans.M0, "FE": db.DTrans.M45}
PLACEMENT = re.compile(r"\s*-\s+(\S+)\s+(\S+)\s.*\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")


class CheckError(Exception):
    pass


# Kit layer names and groups

def layer_names():
    path = os.path.join(PLATFORM, "KLayout", "asap7.lyp")
    try:
        tree = ElementTree.parse(path)
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError(f"the kit's layer map {path} can't be read: {error}")
    names = {}
    for entry in tree.iter("properties"):
        source = re.match(r"(\d+)/(\d+)", entry.findtext("source", ""))
        name = re.sub(r"^\d+\s*/\s*\d+\s*", "", entry.findtext("name", "")).strip()
        if source and name:
            names.setdefault((int(source.group(1)), int(source.group(2))), name)

    # A layer that is neither M1 nor in the stack above it is frozen, die area and boundaries too
    m1 = {layer for (layer, _), name in names.items() if re.match(r"M1\b", name)}
    routing = {layer for (layer, _), name in names.items() if re.match(r"(M[2-9]|V[1-9])\b", name)}
    if not m1 or not routing:
        raise CheckError(f"{path} names no M1 or no layer above it")
    return names, m1, routing


# Windows around the edited pins

def edited_pins(path):
    return [(edit.instance, edit.pin) for edit in read_edits(path)]


def placements(def_file, names):
    """Master, place (um) and orientation of the named components, one to a line."""
    found = {}
    scale = None
    with open(def_file) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("END COMPONENTS"):
                break
            match = PLACEMENT.match(line)
            if match and scale and match.group(1).replace("\\", "") in names:
                name, master, x, y, orientation = match.groups()
                found[name.replace("\\", "")] = (master, float(x) / scale, float(y) / scale, orientation)
    return found


def macro_pins(lef_dir, masters):
    """Size and M1 rectangles of every pin of the named macros."""
    macros = {}
    for path in sorted(glob.glob(os.path.join(lef_dir, "*.lef"))):
        macro = pin = layer = None
        with open(path) as stream:
            for line in stream:
                words = line.replace(";", " ").split() or [""]
                if words[0] == "MACRO":
                    macro = words[1] if words[1] in masters else None
                    if macro:
                        macros[macro] = {"size": None, "pins": {}}
                elif macro is None:
                    continue
                elif words[0] == "SIZE":
                    macros[macro]["size"] = (float(words[1]), float(words[3]))
                elif words[0] in ("PIN", "LAYER"):
                    pin, layer = (words[1], None) if words[0] == "PIN" else (pin, words[1])
                elif words[0] == "RECT" and pin and layer == "M1":
                    box = db.DBox(*(float(word) for word in words[1:5]))
                    macros[macro]["pins"].setdefault(pin, []).append(box)
                elif words[0] == "END" and words[1:2] in ([pin], [macro]):
                    macro, pin = (None if words[1] == macro else macro), None
    return macros


def labels_within(layout, m1, box):
    found = set()
    for info in layout.layer_infos():
        if info.layer in m1:
            shapes = layout.top_cell().begin_shapes_rec_touching(layout.layer(info), box)
            shapes.shape_flags = db.Shapes.STexts
            found |= {text.string for text in db.Texts(shapes).each()}
    return found


def master_labels(layout, m1, master):
    cell = layout.cell(master)
    if cell is None:
        raise CheckError(f"the new GDS has no cell {master}")
    found = set()
    for info in layout.layer_infos():
        if info.layer in m1:
            shapes = cell.begin_shapes_rec(layout.layer(info))
            shapes.shape_flags = db.Shapes.STexts
            found |= {text.string for text in db.Texts(shapes).each()}
    return found


def m1_within(layout, m1, window):
    drawn = db.Region()
    for info in layout.layer_infos():
        if info.layer in m1 and info.datatype == 0:
            drawn += db.Region(layout.top_cell().begin_shapes_rec_touching(layout.layer(info), window.bbox()))
    return not (drawn & window).is_empty()


def pin_windows(edits, def_file, lef_dir, layout, m1):
    pins = edited_pins(edits)
    cells = placements(def_file, {instance for instance, _ in pins})
    macros = macro_pins(lef_dir, {cell[0] for cell in cells.values()})
    windows = db.Region()
    for instance, pin in pins:
        if instance not in cells:
            raise CheckError(f"{instance} of {edits} is not placed in {def_file}")
        master, x, y, orientation = cells[instance]
        macro = macros.get(master)
        if not macro or not macro["size"] or pin not in macro["pins"] or orientation not in ORIENTATIONS:
            raise CheckError(f"no M1 shape of {master} pin {pin} under {lef_dir}, or orientation {orientation}")

        # Pin shapes placed as the DEF places the cell
        rotation = db.DTrans(ORIENTATIONS[orientation])
        outline = db.DBox(0, 0, *macro["size"]).transformed(rotation)
        place = db.DTrans(db.DVector(x - outline.left, y - outline.bottom)) * rotation
        window = db.Region()
        for box in macro["pins"][pin]:
            window.insert(box.transformed(place).enlarged(PIN_WINDOW, PIN_WINDOW).to_itype(layout.dbu))

        # A window without the pin's own label is misplaced, and would pass changes
        # elsewhere. Some masters carry no label for a pin (SDFHx1 has none for
        # D, SE or SI): the window must then cover M1 drawing of the placed cell.
        if pin in master_labels(layout, m1, master):
            if pin not in labels_within(layout, m1, window.bbox()):
                raise CheckError(f"{instance} pin {pin}: no M1 label {pin} within its window in the new GDS")
        elif not m1_within(layout, m1, window):
            raise CheckError(f"{instance} pin {pin}: {master} has no label {pin}, and no M1 drawing lies in its window")
        windows += window
    return windows.merged(), len(pins)


# Layouts and the compare

def load(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError(f"{path} can't be read: {error}")
    if len(layout.top_cells()) != 1:
        raise CheckError(f"{path} has {len(layout.top_cells())} top cells")
    return layout


def compare(base, new, keys, threads):
    """Merged XOR of every layer, flat, tile by tile."""
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.tile_size(TILE_SIZE, TILE_SIZE)
    processor.dbu = base.dbu
    results = {}
    for number, key in enumerate(keys):
        for name, layout in (("a", base), ("b", new)):
            index = layout.layer(db.LayerInfo(*key))
            processor.input(f"{name}{number}", layout.top_cell().begin_shapes_rec(index))
        results[key] = db.Region()
        processor.output(f"x{number}", results[key])
        processor.queue(f"_output(x{number}, a{number} ^ b{number})")
    processor.execute("gds_layers")
    return {key: region.merged() for key, region in results.items()}


def texts(layout, key):
    shapes = layout.top_cell().begin_shapes_rec(layout.layer(db.LayerInfo(*key)))
    shapes.shape_flags = db.Shapes.STexts
    return Counter((text.string, text.x, text.y) for text in db.Texts(shapes).each())


def outside(windows, x, y):
    return windows.interacting(db.Region(db.Box(x, y, x + 1, y + 1))).is_empty()


def run(args):
    start = time.time()
    base = load(args.base)
    new = load(args.new)
    if base.dbu != new.dbu:
        raise CheckError(f"database units differ ({base.dbu} and {new.dbu} um)")
    dbu = new.dbu
    names, m1, routing = layer_names()
    windows, pin_count = pin_windows(args.edits, args.def_file, args.lef_dir, new, m1)
    print(f"gds_layers: {args.base} against {args.new}, {pin_count} edited pins, M1 window {PIN_WINDOW} um")

    keys = sorted({(info.layer, info.datatype) for layout in (base, new) for info in layout.layer_infos()})
    differences = compare(base, new, keys, args.threads)

    # Verdict per layer
    rows = []
    failures = []
    unchanged = []
    for key in keys:
        label = f"{key[0]}/{key[1]}"
        name = names.get(key, label)
        xor = differences[key]
        # Texts are no part of a region, so they are compared on their own
        base_texts, new_texts = texts(base, key), texts(new, key)
        changed_texts = list(((base_texts - new_texts) + (new_texts - base_texts)).elements())
        area = xor.area() * dbu * dbu
        if xor.is_empty() and not changed_texts:
            verdict = "unchanged"
            unchanged.append(label)
        elif key[0] in routing:
            verdict = "routing"
        else:
            verdict = "pin window" if key[0] in m1 else "FAIL"
            stray = xor - windows if key[0] in m1 else xor
            stray_texts = [text for text in changed_texts if key[0] not in m1 or outside(windows, text[1], text[2])]
            if not stray.is_empty() or stray_texts:
                verdict = "FAIL"
                where = next(stray.each()).bbox().center() if not stray.is_empty() else db.Point(*stray_texts[0][1:])
                rule = "outside the edited pins' windows" if key[0] in m1 else "off M1 and the layers above"
                failures.append(f"FAIL {label} {name}: {stray.count()} polygons and {len(stray_texts)} texts "
                                f"differ {rule}, the first at ({where.x * dbu:.3f}, {where.y * dbu:.3f}) um")
        rows.append((label, name, xor.count(), area, verdict, len(changed_texts)))
        if verdict != "unchanged":
            print(f"changed {label:>7} {name:<16} {xor.count():6d} polygons {area:10.4f} um2 "
                  f"{len(changed_texts):4d} texts  {verdict}")
    print(f"unchanged {len(unchanged)} layers: {' '.join(unchanged)}")
    for line in failures:
        print(line)

    with open(args.output, "w") as stream:
        stream.write("layer\tname\tchanged polygons\tarea um2\tverdict\tchanged texts\n")
        for label, name, polygons, area, verdict, text_count in rows:
            stream.write(f"{label}\t{name}\t{polygons}\t{area:.4f}\t{verdict}\t{text_count}\n")
    print(f"gds_layers: {'FAIL' if failures else 'PASS'}, {len(rows) - len(unchanged)} of {len(rows)} layers changed, "
          f"{len(failures)} failing, {time.time() - start:.0f} s, table in {args.output}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="GDS of the released database")
    parser.add_argument("--new", required=True, help="GDS after the metal-only fix")
    parser.add_argument("--edits", required=True, help="tab-separated edit list of the fix")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the new release")
    parser.add_argument("--lef-dir", default=os.path.join(PLATFORM, "lef"))
    parser.add_argument("--output", required=True, help="TSV of every layer")
    parser.add_argument("--threads", type=int, default=4, choices=range(1, 5))
    args = parser.parse_args()
    try:
        return run(args)
    except (CheckError, EditListError, OSError, RuntimeError) as error:
        print(f"FAIL gds_layers: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
