#!/usr/bin/env python3
"""Picture of a placed DEF with each unit of the top in its own colour."""

import argparse
import collections
import glob
import os
import re

import klayout.db as db
import klayout.lay as lay

# Units in legend order, each a list of instance prefixes and a colour
UNITS = [
    ("u_tx", ["u_tx"], 0xE6194B),
    ("u_obsref", ["u_obsref"], 0xF58231),
    ("u_est", ["u_est"], 0xFFD21F),
    ("u_ring", ["u_ring"], 0x3CB44B),
    ("u_seq", ["u_seq"], 0x9A6324),
    ("u_rx_fifo", ["u_rx_fifo"], 0x42D4F4),
    ("u_obs_fifo", ["u_obs_fifo"], 0x4363D8),
    ("u_shaper", ["u_shaper"], 0xF032E6),
    ("u_conv", ["u_conv"], 0x911EB4),
    ("u_out", ["u_out"], 0x469990),
    ("u_tap_mem", ["u_tap_mem"], 0xDCBEFF),
    ("u_kernel_mem", ["u_kernel_mem"], 0xAAFFC3),
    ("u_regs", ["u_regs"], 0x800000),
    ("u_*_hs", ["u_cfg_hs", "u_kernel_hs", "u_status_hs"], 0x808000),
    ("u_*_rst and u_*_clk_mux", ["u_*_rst", "u_*_clk_mux"], 0x000075),
]
UNASSIGNED = ("no unit", 0xBBBBBB)
SKIPPED_MASTERS = ("TAPCELL", "FILLER", "DECAP")
# Clock, scan and enable pins join units that share no data, so they cast no vote
SKIPPED_PINS = {"CLK", "SI", "SE", "clk", "wclk", "rclk"}
LARGEST_VOTING_NET = 32


def read_sizes(lef_dir):
    sizes = {}
    for path in glob.glob(os.path.join(lef_dir, "*.lef")):
        master = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                elif master and words[:1] == ["SIZE"]:
                    sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    placed = {}
    pins = []
    keepout = None
    nets = []
    die = None
    dbu = 1000.0
    section = None
    pending = ""
    component = re.compile(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                dbu = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                die = [number / dbu for number in numbers]
            elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS"):
                section = words[0]
                pending = ""
            elif words[0] == "END":
                section = None
            elif section:
                pending += line
                if not line.rstrip().endswith(";"):
                    continue
                record, pending = pending, ""
                if section == "COMPONENTS":
                    found = component.search(record)
                    if found:
                        name, master, x, y, orientation = found.groups()
                        placed[name] = (master, int(x) / dbu, int(y) / dbu, orientation)
                elif section == "PINS":
                    found = re.search(r"PLACED\s+\(\s*(-?\d+)\s+(-?\d+)", record)
                    if found and "SPECIAL" not in record:
                        pins.append((int(found.group(1)) / dbu, int(found.group(2)) / dbu))
                elif section == "BLOCKAGES" and "PLACEMENT" in record:
                    numbers = [int(word) for word in re.findall(r"-?\d+", record)]
                    keepout = [number / dbu for number in numbers[-4:]]
                elif section == "NETS":
                    nets.append([pair for pair in connection.findall(record) if pair[0] != "PIN"])
    if die is None or not placed:
        raise SystemExit(f"unit_picture: {path} has no die area or no components")
    return die, placed, pins, keepout, nets


def unit_of(name):
    if not name.startswith("u_"):
        return None
    prefix = re.split(r"[./\\]", name)[0]
    for index, (_, patterns, _) in enumerate(UNITS):
        if any(re.fullmatch(pattern.replace("*", ".*"), prefix) for pattern in patterns):
            return index
    return None


def assign_units(placed, nets):
    units = {name: unit_of(name) for name in placed}
    neighbours = collections.defaultdict(list)
    for net in nets:
        members = [name for name, pin in net if pin not in SKIPPED_PINS and name in placed]
        if len(members) > LARGEST_VOTING_NET:
            continue
        for name in members:
            neighbours[name].extend(other for other in members if other != name)

    # Cells that synthesis numbered take the unit most common among their
    # neighbours, spreading outward one net at a time from the named cells
    while True:
        decided = {}
        for name, unit in units.items():
            if unit is not None:
                continue
            votes = collections.Counter(units[other] for other in neighbours[name] if units[other] is not None)
            if votes:
                decided[name] = votes.most_common(1)[0][0]
        if not decided:
            break
        units.update(decided)
    return units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--width", type=int, default=1100)
    parser.add_argument("--title", default="")
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef_dir)
    die, placed, pins, keepout, nets = read_def(arguments.def_file)
    units = assign_units(placed, nets)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    cell_layers = [layout.layer(index + 1, 0) for index in range(len(UNITS) + 1)]
    macro_layers = [layout.layer(index + 1, 1) for index in range(len(UNITS) + 1)]
    outline_layer = layout.layer(100, 0)
    keepout_layer = layout.layer(101, 0)
    pin_layer = layout.layer(102, 0)
    text_layer = layout.layer(103, 0)

    # Cells and macros
    counts = collections.Counter()
    for name, (master, x, y, orientation) in placed.items():
        if master.startswith(SKIPPED_MASTERS):
            continue
        if master not in sizes:
            raise SystemExit(f"unit_picture: no LEF size for {master}")
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        unit = units[name] if units[name] is not None else len(UNITS)
        is_macro = height > 1.0
        layer = macro_layers[unit] if is_macro else cell_layers[unit]
        top.shapes(layer).insert(db.DBox(x, y, x + width, y + height))
        counts[unit] += 1

    x1, y1, x2, y2 = die
    top.shapes(outline_layer).insert(db.DPath([db.DPoint(x1, y1), db.DPoint(x2, y1), db.DPoint(x2, y2),
                                               db.DPoint(x1, y2), db.DPoint(x1, y1)], 0.6))
    if keepout:
        top.shapes(keepout_layer).insert(db.DBox(*keepout))
    for x, y in pins:
        top.shapes(pin_layer).insert(db.DBox(x - 0.9, y - 0.9, x + 0.9, y + 0.9))

    # Legend to the right of the die
    legend_x = x2 + 8.0
    row = y2 - 6.0
    entries = [(label, index) for index, (label, _, _) in enumerate(UNITS)] + [(UNASSIGNED[0], len(UNITS))]
    for label, index in entries:
        top.shapes(cell_layers[index]).insert(db.DBox(legend_x, row, legend_x + 5.0, row + 5.0))
        top.shapes(macro_layers[index]).insert(db.DBox(legend_x, row, legend_x + 5.0, row + 5.0))
        top.shapes(text_layer).insert(db.DText(f"{label} ({counts[index]} cells)", legend_x + 7.0, row + 2.5))
        row -= 8.0
    for label, layer in (("macro (outlined)", macro_layers[len(UNITS)]), ("keep-out", keepout_layer),
                         ("signal pin", pin_layer)):
        top.shapes(layer).insert(db.DBox(legend_x, row, legend_x + 5.0, row + 5.0))
        top.shapes(text_layer).insert(db.DText(label, legend_x + 7.0, row + 2.5))
        row -= 8.0
    if arguments.title:
        top.shapes(text_layer).insert(db.DText(arguments.title, x1, y1 - 6.0))

    # Drawing
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-color", "#000000")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()

    def add_layer(layer, colour, frame, dither, width=1):
        node = lay.LayerPropertiesNode()
        node.source = f"{layout.get_info(layer).layer}/{layout.get_info(layer).datatype}@1"
        node.fill_color = colour
        node.frame_color = frame
        node.dither_pattern = dither
        node.width = width
        view.insert_layer(view.end_layers(), node)

    colours = [colour for _, _, colour in UNITS] + [UNASSIGNED[1]]
    for index, colour in enumerate(colours):
        add_layer(cell_layers[index], colour, colour, 0)
    for index, colour in enumerate(colours):
        add_layer(macro_layers[index], colour, 0x000000, 0, 2)
    add_layer(keepout_layer, 0xCC0000, 0xCC0000, 5, 2)
    add_layer(pin_layer, 0x000000, 0x000000, 0)
    add_layer(outline_layer, 0x000000, 0x000000, 0)
    add_layer(text_layer, 0x000000, 0x000000, 0)

    box = db.DBox(x1 - 2.0, y1 - 12.0, legend_x + 105.0, y2 + 2.0)
    height = round(arguments.width * box.height() / box.width())
    view.zoom_box(box)
    view.save_image_with_options(arguments.png_file, arguments.width, height, 0, 3, 0.0, box, False)

    unnamed = sum(1 for name in units if unit_of(name) is None and units[name] is not None)
    print(f"unit_picture: {len(placed)} components, {unnamed} placed in a unit by their nets, "
          f"{counts[len(UNITS)]} left without one, {os.path.getsize(arguments.png_file)} bytes")


if __name__ == "__main__":
    main()
