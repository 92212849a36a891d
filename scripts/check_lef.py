#!/usr/bin/env python3
"""The abstract LEF against the routed DEF: size, pins and obstructions."""

import re
import sys


def lef_macro(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        direction = re.search(r"DIRECTION\s+(\w+)", body).group(1)
        shapes = set()
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.add((layer,) + tuple(round(float(value) * 1000) for value in words[1:5]))
        pins[name] = (direction, shapes)
    obstructions = {}
    block = re.search(r"^\s*OBS\s*\n(.*?)^\s*END\s*$", text, re.M | re.S)
    layer = None
    for line in (block.group(1) if block else "").splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            obstructions.setdefault(layer, []).append(tuple(round(float(value) * 1000) for value in words[1:5]))
    return (round(float(size.group(1)) * 1000), round(float(size.group(2)) * 1000)), pins, obstructions


def transform(orientation, x, y, box):
    # Pin shapes are relative to the pin's placement point
    x1, y1, x2, y2 = box
    corners = {"N": [(x1, y1), (x2, y2)], "S": [(-x1, -y1), (-x2, -y2)],
               "E": [(y1, -x1), (y2, -x2)], "W": [(-y1, x1), (-y2, x2)],
               "FN": [(-x1, y1), (-x2, y2)], "FS": [(x1, -y1), (x2, -y2)],
               "FE": [(y1, x1), (y2, x2)], "FW": [(-y1, -x1), (-y2, -x2)]}[orientation]
    xs = [x + cx for cx, cy in corners]
    ys = [y + cy for cx, cy in corners]
    return min(xs), min(ys), max(xs), max(ys)


def def_design(path):
    units = 1000
    die = None
    pins = {}
    used = {}
    blockages = []
    section = None
    pin = None
    shapes = []
    layer = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                die = tuple(int(value) for value in re.findall(r"-?\d+", line))
            elif words[0] in ("PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "PINS":
                if words[0] == "-":
                    pin = words[1]
                    direction = re.search(r"DIRECTION\s+(\w+)", line).group(1)
                    pins[pin] = (direction, set())
                    shapes = []
                if "LAYER" in words:
                    layer = words[words.index("LAYER") + 1]
                    numbers = [int(value) for pair in re.findall(r"\(([^)]*)\)", line) for value in pair.split()]
                    shapes.append((layer, numbers[:4]))
                if "PLACED" in words or "FIXED" in words:
                    x, y = (int(value) for value in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)[0])
                    orientation = words[-2] if words[-1] == ";" else words[-1].rstrip(";")
                    for layer, box in shapes:
                        pins[pin][1].add((layer,) + transform(orientation, x, y, box))
                    shapes = []
            elif section == "BLOCKAGES":
                match = re.search(r"LAYER\s+(\S+)\s+RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    blockages.append((match.group(1),) + tuple(int(value) for value in match.groups()[1:]))
            elif section in ("SPECIALNETS", "NETS"):
                # Wire ends on each routing layer; vias lie on wire ends
                match = re.search(r"(?:ROUTED|NEW|FIXED|COVER)\s+(M\d+)\s", line)
                if match:
                    points = used.setdefault(match.group(1), [])
                    x = y = None
                    for px, py in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", line):
                        x = x if px == "*" else int(px)
                        y = y if py == "*" else int(py)
                        points.append((x, y))
    scale = 1000 / units
    return die, pins, used, blockages, scale


def inside(point, boxes):
    x, y = point
    return any(x1 <= x <= x2 and y1 <= y <= y2 for x1, y1, x2, y2 in boxes)


def main(lef_path, def_path):
    size, lef_pins, obstructions = lef_macro(lef_path)
    die, def_pins, used, blockages, scale = def_design(def_path)
    faults = []

    die_size = (round((die[2] - die[0]) * scale), round((die[3] - die[1]) * scale))
    if die[:2] != (0, 0) or size != die_size:
        faults.append(f"size {size} against the die {die}")

    for name in sorted(set(lef_pins) | set(def_pins)):
        if name not in lef_pins or name not in def_pins:
            faults.append(f"pin {name} only in the {'DEF' if name in def_pins else 'LEF'}")
            continue
        lef_direction, lef_shapes = lef_pins[name]
        def_direction, def_shapes = def_pins[name]
        def_shapes = {(layer,) + tuple(round(value * scale) for value in box) for layer, *box in def_shapes}
        if lef_direction != def_direction:
            faults.append(f"pin {name} is {lef_direction} in the LEF, {def_direction} in the DEF")
        if lef_shapes != def_shapes:
            faults.append(f"pin {name}: LEF shapes {sorted(lef_shapes)[:2]} against DEF {sorted(def_shapes)[:2]}")

    # Every wire end lies under an obstruction of its layer
    for layer, points in sorted(used.items()):
        boxes = obstructions.get(layer, [])
        outside = [point for point in points if not inside((round(point[0] * scale), round(point[1] * scale)), boxes)]
        if outside:
            faults.append(f"{len(outside)} of {len(points)} wire ends on {layer} outside the obstructions, first at {outside[0]}")
    # The routing blockages are the monitor's keep-out, which the SoC may use
    for layer, *box in blockages:
        x1, y1, x2, y2 = (round(value * scale) for value in box)
        covering = [other for other in obstructions.get(layer, [])
                    if min(x2, other[2]) > max(x1, other[0]) and min(y2, other[3]) > max(y1, other[1])]
        if covering:
            faults.append(f"keep-out {box} on {layer} is under the obstruction {covering[0]}")
    for layer, boxes in sorted(obstructions.items()):
        for box in boxes:
            if box[0] < 0 or box[1] < 0 or box[2] > size[0] or box[3] > size[1]:
                faults.append(f"obstruction {box} on {layer} leaves the block")

    print(f"check_lef: size {size[0] / 1000} x {size[1] / 1000} um, {len(lef_pins)} pins in the LEF and {len(def_pins)} in the DEF, "
          f"wires on {' '.join(sorted(used))}, obstructions on {' '.join(sorted(obstructions))}")
    for fault in faults[:40]:
        print(f"FAIL lef: {fault}")
    if faults:
        print(f"check_lef: {len(faults)} faults")
        return 1
    print("PASS lef: size, pins and obstructions agree with the DEF")
    return 0


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:3]))
