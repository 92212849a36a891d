#!/usr/bin/env python3
"""Spare cell groups of a routed DEF against their targets."""

import argparse
import collections
import fnmatch
import glob
import os
import re
import sys
import traceback

from edit_list import EditListError, read_edits

FILL_PREFIXES = ("DECAP", "FILLER")
TAP_PREFIXES = ("TAPCELL",)
REGISTER_PREFIXES = ("SDF", "DFF", "DHL", "DLL", "ASYNC")
PASSING_PREFIXES = ("BUF", "INV", "HB")
GATE_PREFIXES = ("ICG",)
CLOCK_ROOTS = {
    "u_core_clk_mux.u_mux": "clk_core",
    "u_apb_clk_mux.u_mux": "clk_apb",
    "u_fe_clk_mux.u_mux": "clk_fe",
}
TEST_PINS = {"CLK", "SI", "SE"}
TIE_ROLE = "tielo"
TIE_NET_SUFFIX = "tie"
FANIN_LEVELS = 3
NEAREST_GROUPS = 3
SHOWN = 5
LONGEST_CLOCK_PATH = 200
REGISTER_BUCKET = 10.0
TIE_MARGIN = 8

SKIPPED_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "HISTORY",
                      "DIEAREA", "ROW", "TRACKS", "GCELLGRID"}
SKIPPED_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "STYLES", "REGIONS", "PINPROPERTIES",
                    "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "SCANCHAINS", "GROUPS"}


class ReportError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def unit_of(name):
    return name.split(".", 1)[0]


# Settings

def tcl_words(text, where):
    words = []
    index = 0
    while index < len(text):
        character = text[index]
        if character.isspace():
            index += 1
        elif character == "{":
            depth = 1
            end = index + 1
            while depth:
                if end >= len(text):
                    raise ReportError(f"{where}: unbalanced braces")
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                end += 1
            words.append(text[index + 1:end - 1])
            index = end
        else:
            end = index
            while end < len(text) and not text[end].isspace():
                if text[end] in '{}"[]$\\;':
                    raise ReportError(f"{where}: cannot parse '{text[index:].split()[0]}'")
                end += 1
            words.append(text[index:end])
            index = end
    return words


def read_settings(path):
    values = {}
    pending = ""
    start = 0
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if not pending and (not line.strip() or line.lstrip().startswith("#")):
                continue
            if not pending:
                start = number
            pending += line
            if pending.count("{") > pending.count("}"):
                continue
            words = tcl_words(pending, f"{path}:{start}")
            pending = ""
            if len(words) != 3 or words[0] != "set":
                raise ReportError(f"{path}:{start}: not a 'set NAME VALUE' line")
            if words[1] in values:
                raise ReportError(f"{path}:{start}: {words[1]} is set twice")
            values[words[1]] = words[2]
    if pending:
        raise ReportError(f"{path}:{start}: unterminated value")
    return Settings(values, path)


class Settings:
    def __init__(self, values, path):
        self.path = path
        self.values = values
        self.prefix = self.word("spare_prefix")

        group = self.list("spare_group")
        if not group or len(group) % 2:
            raise ReportError(f"{path}: spare_group is not a list of role and cell pairs")
        self.group = dict(zip(group[0::2], group[1::2]))
        if len(self.group) != len(group) // 2:
            raise ReportError(f"{path}: spare_group repeats a role")
        if TIE_ROLE not in self.group:
            raise ReportError(f"{path}: spare_group has no {TIE_ROLE} role")

        self.reach = self.number("spare_reach")
        self.clock_reach = self.number("spare_clock_reach")
        if self.reach <= 0 or self.clock_reach <= 0:
            raise ReportError(f"{path}: spare_reach and spare_clock_reach must be positive")
        share = [self.parse_number("spare_cell_share", word) for word in self.list("spare_cell_share")]
        if len(share) != 2 or share[0] > share[1]:
            raise ReportError(f"{path}: spare_cell_share is not a minimum and a maximum")
        self.cell_share = share
        self.area_share_max = self.number("spare_area_share_max")
        self.unit_registers = int(self.number("spare_unit_registers"))
        if self.unit_registers < 1 or self.unit_registers != self.number("spare_unit_registers"):
            raise ReportError(f"{path}: spare_unit_registers is not a positive integer")

        units = self.list("spare_clock_units")
        if not units or len(units) % 2:
            raise ReportError(f"{path}: spare_clock_units is not a list of unit and clocks pairs")
        self.clock_units = {}
        for unit, clocks in zip(units[0::2], units[1::2]):
            clocks = tcl_words(clocks, f"{path}: spare_clock_units")
            unknown = [clock for clock in clocks if clock not in CLOCK_ROOTS.values()]
            if not clocks or unknown:
                raise ReportError(f"{path}: spare_clock_units gives {unit} no clock or an unknown one {unknown}")
            self.clock_units[unit] = clocks

    def raw(self, name):
        if name not in self.values:
            raise ReportError(f"{self.path}: no setting {name}")
        return self.values[name]

    def word(self, name):
        words = tcl_words(self.raw(name), f"{self.path}: {name}")
        if len(words) != 1:
            raise ReportError(f"{self.path}: {name} is not a single word")
        return words[0]

    def list(self, name):
        return tcl_words(self.raw(name), f"{self.path}: {name}")

    def parse_number(self, name, text):
        try:
            return float(text)
        except ValueError:
            raise ReportError(f"{self.path}: {name} holds '{text}', not a number") from None

    def number(self, name):
        return self.parse_number(name, self.word(name))


# LEF: class, size and pin directions of every macro

class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.size = None
        self.pins = {}

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction in ("INPUT", "INOUT")]

    def is_output(self, pin):
        direction = self.pins[pin]
        if direction is None:
            return self.kind.startswith("CORE TIE")
        return direction.startswith("OUTPUT") or direction == "INOUT"


def read_lef(lef_dir):
    macros = {}
    paths = sorted(glob.glob(os.path.join(lef_dir, "*.lef")))
    if not paths:
        raise ReportError(f"no LEF files in {lef_dir}")
    for path in paths:
        macro = None
        pin = None
        skipping = False
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                words = line.replace(";", " ; ").split()
                if not words or words[0].startswith("#"):
                    continue
                if skipping:
                    skipping = words != ["END", "PROPERTYDEFINITIONS"]
                    continue
                if macro is None:
                    if words[0] == "PROPERTYDEFINITIONS":
                        skipping = True
                    elif words[0] == "MACRO":
                        macro = Macro(words[1])
                        supplies = set()
                    continue
                if pin is not None:
                    if words == ["END", pin]:
                        pin = None
                    elif words[0] == "DIRECTION":
                        macro.pins[pin] = " ".join(words[1:-1])
                    elif words[:2] in (["USE", "POWER"], ["USE", "GROUND"]):
                        supplies.add(pin)
                elif words[0] == "PIN":
                    pin = words[1]
                    macro.pins.setdefault(pin, None)
                elif words[0] == "CLASS":
                    macro.kind = " ".join(words[1:-1])
                elif words[0] == "SIZE":
                    try:
                        macro.size = (float(words[1]), float(words[3]))
                    except (IndexError, ValueError):
                        raise ReportError(f"{path}:{number}: cannot parse SIZE") from None
                elif words == ["END", macro.name]:
                    if macro.kind is None or macro.size is None:
                        raise ReportError(f"{path}: macro {macro.name} has no CLASS or SIZE")
                    for supply in supplies:
                        del macro.pins[supply]
                    known = macros.get(macro.name)
                    if known and (known.size, known.kind, known.pins) != (macro.size, macro.kind, macro.pins):
                        raise ReportError(f"{path}: macro {macro.name} differs from its earlier definition")
                    macros[macro.name] = macro
                    macro = None
        if macro is not None:
            raise ReportError(f"{path}: macro {macro.name} has no END")
    return macros


# DEF: components and net connections

class Component:
    __slots__ = ("name", "master", "x", "y", "kind")

    def __init__(self, name, master, x, y, kind):
        self.name = name
        self.master = master
        self.x = x
        self.y = y
        self.kind = kind


def classify(master, macro):
    if macro.kind.startswith("BLOCK"):
        return "macro"
    if not macro.kind.startswith("CORE"):
        raise ReportError(f"macro {master} has class {macro.kind}, neither CORE nor BLOCK")
    if macro.kind == "CORE SPACER" or master.startswith(FILL_PREFIXES):
        return "fill"
    if macro.kind == "CORE WELLTAP" or master.startswith(TAP_PREFIXES):
        return "tap"
    if master.startswith(REGISTER_PREFIXES):
        return "register"
    if master.startswith(GATE_PREFIXES):
        return "gate"
    return "logic"


class Design:
    def __init__(self, path, macros):
        self.path = path
        self.macros = macros
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.pins = collections.defaultdict(dict)
        self.read(path)

    def read(self, path):
        dbu = None
        section = None
        declared = {}
        records = collections.Counter()
        statement = []
        net = None
        in_routing = False
        finished = False
        with open(path) as stream:
            for number, line in enumerate(stream, 1):

                # Routing of the current net runs to its semicolon
                if in_routing:
                    in_routing = not line.rstrip().endswith(";")
                    continue

                where = f"{path}:{number}"
                words = line.replace(";", " ; ").split()
                if not words or words[0].startswith("#"):
                    continue
                if finished:
                    raise ReportError(f"{where}: text after END DESIGN")

                if section is None:
                    if statement or words[0] in SKIPPED_STATEMENTS or words[0] == "UNITS":
                        statement += words
                        if statement[-1] != ";":
                            continue
                        if statement[0] == "UNITS":
                            if statement[1:3] != ["DISTANCE", "MICRONS"]:
                                raise ReportError(f"{where}: cannot parse UNITS")
                            dbu = float(statement[3])
                        statement = []
                    elif words == ["END", "DESIGN"]:
                        finished = True
                    elif words[0] in SKIPPED_SECTIONS or words[0] in ("COMPONENTS", "PINS", "NETS"):
                        section = words[0]
                        if len(words) == 3 and words[2] == ";":
                            declared[section] = int(words[1])
                        elif section != "PROPERTYDEFINITIONS":
                            raise ReportError(f"{where}: cannot parse the {section} header")
                    else:
                        raise ReportError(f"{where}: unexpected statement {words[0]}")
                    continue

                if words == ["END", section]:
                    if statement or net is not None:
                        raise ReportError(f"{where}: unterminated record before END {section}")
                    section = None
                    continue
                if section in SKIPPED_SECTIONS:
                    continue

                if section in ("COMPONENTS", "PINS"):
                    statement += words
                    if statement[-1] != ";":
                        continue
                    if section == "COMPONENTS":
                        self.add_component(statement, where, dbu)
                    else:
                        self.add_port(statement, where)
                    records[section] += 1
                    statement = []
                    continue

                # Net connections come before the first '+'
                if net is None:
                    if words[0] != "-" or len(words) < 2:
                        raise ReportError(f"{where}: cannot parse a net record")
                    net = plain(words[1])
                    if net in self.nets:
                        raise ReportError(f"{where}: net {net} appears twice")
                    self.nets[net] = []
                    words = words[2:]
                    records[section] += 1
                index = 0
                while index < len(words) and words[index] == "(":
                    try:
                        close = words.index(")", index)
                    except ValueError:
                        raise ReportError(f"{where}: connection of {net} runs over a line") from None
                    if close < index + 3:
                        raise ReportError(f"{where}: cannot parse a connection of {net}")
                    self.nets[net].append((plain(words[index + 1]), words[index + 2]))
                    index = close + 1
                if index == len(words):
                    continue
                if words[index] not in ("+", ";"):
                    raise ReportError(f"{where}: cannot parse '{words[index]}' in net {net}")
                in_routing = words[-1] != ";"
                net = None

        if not finished:
            raise ReportError(f"{path}: no END DESIGN")
        if dbu is None:
            raise ReportError(f"{path}: no UNITS")
        for section in ("COMPONENTS", "PINS", "NETS"):
            if section not in declared:
                raise ReportError(f"{path}: no {section} section")
            if declared[section] != records[section]:
                raise ReportError(f"{path}: {section} declares {declared[section]} records "
                                  f"and holds {records[section]}")
        self.check_connections()

    def add_component(self, words, where, dbu):
        if words[0] != "-" or len(words) < 4:
            raise ReportError(f"{where}: cannot parse a component record")
        name = plain(words[1])
        master = words[2]
        if name in self.components:
            raise ReportError(f"{where}: component {name} appears twice")
        macro = self.macros.get(master)
        if macro is None:
            raise ReportError(f"{where}: no LEF macro {master} for {name}")
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
                break
        else:
            raise ReportError(f"{where}: component {name} is not placed")
        try:
            if words[index + 1] != "(" or words[index + 4] != ")":
                raise ValueError
            x = int(words[index + 2]) / dbu
            y = int(words[index + 3]) / dbu
            orientation = words[index + 5]
        except (IndexError, ValueError, TypeError):
            raise ReportError(f"{where}: cannot parse the placement of {name}") from None
        width, height = macro.size
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        elif orientation not in ("N", "S", "FN", "FS"):
            raise ReportError(f"{where}: unknown orientation {orientation} of {name}")
        self.components[name] = Component(name, master, x + width / 2, y + height / 2, classify(master, macro))

    def add_port(self, words, where):
        if words[0] != "-" or len(words) < 3:
            raise ReportError(f"{where}: cannot parse a pin record")
        name = plain(words[1])
        directions = [words[index + 1] for index in range(len(words) - 1) if words[index] == "DIRECTION"]
        if len(directions) != 1:
            raise ReportError(f"{where}: pin {name} has no single DIRECTION")
        self.ports[name] = directions[0]

    def check_connections(self):
        for net, connections in self.nets.items():
            for instance, pin in connections:
                if instance == "PIN":
                    if pin not in self.ports:
                        raise ReportError(f"{self.path}: net {net} names no pin {pin}")
                    continue
                component = self.components.get(instance)
                if component is None:
                    raise ReportError(f"{self.path}: net {net} names no component {instance}")
                if pin not in self.macros[component.master].pins:
                    raise ReportError(f"{self.path}: net {net} names pin {pin} that {component.master} lacks")
                if pin in self.pins[instance]:
                    raise ReportError(f"{self.path}: {instance}/{pin} is on nets {self.pins[instance][pin]} and {net}")
                self.pins[instance][pin] = net

    def macro(self, instance):
        return self.macros[self.components[instance].master]

    def is_driver(self, instance, pin):
        if instance == "PIN":
            return self.ports[pin] in ("INPUT", "INOUT")
        return self.macro(instance).is_output(pin)

    def drivers(self, net):
        return [pair for pair in self.nets[net] if self.is_driver(*pair)]

    def loads(self, net):
        return [pair for pair in self.nets[net] if not self.is_driver(*pair)]


# Nearest points by Manhattan distance, on a grid of buckets

class PointGrid:
    def __init__(self, points, pitch):
        self.pitch = pitch
        self.buckets = collections.defaultdict(list)
        for point in points:
            self.buckets[self.bucket(point[0], point[1])].append(point)
        columns = [key[0] for key in self.buckets] or [0]
        rows = [key[1] for key in self.buckets] or [0]
        self.bounds = (min(columns), max(columns), min(rows), max(rows))

    def bucket(self, x, y):
        return int(x // self.pitch), int(y // self.pitch)

    def ring(self, column, row, radius):
        if radius == 0:
            yield column, row
            return
        for step in range(-radius, radius + 1):
            yield column + step, row - radius
            yield column + step, row + radius
        for step in range(-radius + 1, radius):
            yield column - radius, row + step
            yield column + radius, row + step

    def nearest(self, x, y, count=1):
        """Up to count (distance, point) pairs, nearest first."""
        column, row = self.bucket(x, y)
        left, right, bottom, top = self.bounds
        last = max(abs(column - left), abs(column - right), abs(row - bottom), abs(row - top))
        found = []
        for radius in range(last + 1):
            for key in self.ring(column, row, radius):
                for point in self.buckets.get(key, ()):
                    found.append((abs(point[0] - x) + abs(point[1] - y), point))
            found.sort(key=lambda pair: pair[0])
            del found[count:]

            # Buckets beyond this ring are farther than radius pitches
            if len(found) == count and found[-1][0] <= radius * self.pitch:
                break
        return found


# Spare groups

class Group:
    def __init__(self, number):
        self.number = number
        self.id = f"g{number}"
        self.cells = {}
        self.problems = []
        self.used = []
        self.complete = False
        self.x = self.y = 0.0

    def unused(self):
        return [role for role in self.cells if role != TIE_ROLE and role not in self.used]

    # A group counts for reach while it was whole as built and one of its
    # logic spares is still unused
    def available(self):
        return not self.problems and bool(self.unused())


def find_groups(design, settings):
    pattern = re.compile(re.escape(settings.prefix) + r"g(\d\d+)_([A-Za-z0-9]+)$")
    groups = {}
    strays = []
    for name, component in design.components.items():
        if not name.startswith(settings.prefix):
            continue
        found = pattern.match(name)
        if not found:
            strays.append(name)
            continue
        group = groups.setdefault(found.group(1), Group(found.group(1)))
        role = found.group(2)
        if role not in settings.group:
            group.problems.append(f"{name} has no role of the mix")
        elif component.master != settings.group[role]:
            group.problems.append(f"{name} is {component.master}, not {settings.group[role]}")
        group.cells[role] = component
    for group in groups.values():
        missing = [role for role in settings.group if role not in group.cells]
        if missing:
            group.problems.append(f"{group.id} lacks {' '.join(missing)}")
        group.complete = not group.problems
        group.x = sum(cell.x for cell in group.cells.values()) / len(group.cells)
        group.y = sum(cell.y for cell in group.cells.values()) / len(group.cells)
    return [groups[key] for key in sorted(groups)], strays


def mark_used(groups, edits):
    """A group with a cell that the edit list names is no longer complete."""
    named = {edit.instance for edit in edits}
    for group in groups:
        group.used = [role for role, cell in group.cells.items() if cell.name in named]
        if group.used:
            group.complete = False


def is_standard(component):
    return component.kind not in ("macro", "fill")


def logic_cells(design, settings):
    return [component for name, component in design.components.items()
            if component.kind in ("logic", "register", "gate") and not name.startswith(settings.prefix)]


def group_grid(groups, settings):
    return PointGrid([(group.x, group.y, group) for group in groups if group.complete], settings.reach)


def reach_grid(groups, settings):
    return PointGrid([(group.x, group.y, group) for group in groups if group.available()], settings.reach)


def spare_names(design, settings):
    return {name for name in design.components if name.startswith(settings.prefix)}


# Report items

class Report:
    def __init__(self):
        self.lines = []
        self.failed = False

    def info(self, text):
        self.lines.append(f"spare_report: {text}")
        print(self.lines[-1], flush=True)

    def check(self, item, passed, text):
        self.lines.append(f"{'PASS' if passed else 'FAIL'} {item} {text}")
        print(self.lines[-1], flush=True)
        self.failed |= not passed


def place(component):
    return f"({component.x:.2f}, {component.y:.2f})"


def shown(names):
    more = f" and {len(names) - SHOWN} more" if len(names) > SHOWN else ""
    return ", ".join(names[:SHOWN]) + more


def report_counts(report, design, settings, groups, strays, edited):
    spares = [design.components[name] for name in sorted(spare_names(design, settings))]
    by_cell = collections.Counter(spare.master for spare in spares)
    report.info("spare cells by cell: " + ", ".join(f"{cell} {count}" for cell, count in sorted(by_cell.items())))
    complete = [group for group in groups if group.complete]
    text = f"{len(spares)} spare cells, {len(groups)} groups found, {len(complete)} complete"
    if edited:
        partly = sum(1 for group in groups if group.used and group.unused())
        spent = sum(1 for group in groups if group.used and not group.unused())
        text += f", {partly} partly used, {spent} with every logic spare used"
    report.info(text)

    problems = [problem for group in groups for problem in group.problems]
    problems += [f"{name} names no group and role" for name in strays]
    report.check("groups", not problems,
                 f"{len(problems)} problems: {shown(problems)}" if problems
                 else f"every group holds the {len(settings.group)} roles of the mix with their cells")

    standard = [component for component in design.components.values() if is_standard(component)]
    standard_area = sum(area(design, component) for component in standard)
    spare_area = sum(area(design, spare) for spare in spares)
    cell_share = 100.0 * len(spares) / len(standard)
    area_share = 100.0 * spare_area / standard_area
    low, high = settings.cell_share
    report.check("cell_share", low <= cell_share <= high,
                 f"{len(spares)} of {len(standard)} standard cells, {cell_share:.2f}% (target {low}% to {high}%)")
    report.check("area_share", area_share <= settings.area_share_max,
                 f"{spare_area:.2f} um2 of {standard_area:.2f} um2 standard-cell area, {area_share:.2f}% "
                 f"(max {settings.area_share_max}%)")


def area(design, component):
    width, height = design.macros[component.master].size
    return width * height


def check_edits(report, design, settings, groups, edits):
    """Offenders and the pins that the edit list names, each with its edit."""
    roles = {cell.name: role for group in groups for role, cell in group.cells.items()}
    for group in groups:
        for role in group.used:
            cell = group.cells[role]
            report.info(f"used spare {cell.name} ({group.id} {role}, {cell.master}) at {place(cell)}")

    offenders = []
    listed = {}
    new_nets = {}
    for edit in edits:
        name = f"{edit.instance}/{edit.pin}"
        where = f"line {edit.line} {edit.kind}"
        if (edit.instance, edit.pin) in listed:
            offenders.append(f"{name} on lines {listed[edit.instance, edit.pin].line} and {edit.line}")
            continue
        listed[edit.instance, edit.pin] = edit
        component = design.components.get(edit.instance)
        if component is None or edit.pin not in design.macros[component.master].pins:
            offenders.append(f"{name} ({where}) is no pin of the DEF")
            continue
        net = design.pins[edit.instance].get(edit.pin)
        report.info(f"edit {where}: {name} to {edit.net}, on {net or 'no net'}")
        if net != edit.net:
            offenders.append(f"{name} on {net or 'no net'}, not {edit.net} ({where})")
        if edit.kind == "new_net":
            if edit.net in new_nets:
                offenders.append(f"{edit.net} is made on lines {new_nets[edit.net]} and {edit.line}")
            new_nets[edit.net] = edit.line
            if roles.get(edit.instance) in (None, TIE_ROLE):
                offenders.append(f"{name} drives {edit.net} ({where}) and is no spare")
            drivers = design.drivers(edit.net) if edit.net in design.nets else []
            if drivers != [(edit.instance, edit.pin)]:
                offenders.append(f"{edit.net} driven by {' '.join('/'.join(pair) for pair in drivers) or 'nothing'}, "
                                 f"not by {name} alone ({where})")
        elif design.macros[component.master].pins[edit.pin] != "INPUT":
            offenders.append(f"{name} ({where}) is no input")

    # A new net holds only the pins that the list puts on it
    for net in new_nets:
        strangers = [f"{instance}/{pin}" for instance, pin in design.nets.get(net, []) if (instance, pin) not in listed]
        if strangers:
            offenders.append(f"{net} holds {' '.join(strangers)}, which the edit list does not name")
    return offenders, listed


def spare_pins(design, settings, groups, listed):
    """Every spare input on its group's tie net and every output open, but for the listed pins."""
    offenders = []
    inputs = outputs = 0
    tie_nets = {}
    for group in groups:
        tie_net = f"{settings.prefix}g{group.number}_{TIE_NET_SUFFIX}"
        tie_nets[tie_net] = group
        if tie_net not in design.nets:
            offenders.append(f"{group.id} has no net {tie_net}")
        for role, cell in group.cells.items():
            macro = design.macros[cell.master]
            pins = design.pins.get(cell.name, {})
            for pin, direction in macro.pins.items():
                if (cell.name, pin) in listed:
                    continue
                if direction == "INPUT":
                    inputs += 1
                    if pins.get(pin) != tie_net:
                        offenders.append(f"{cell.name}/{pin} on {pins.get(pin, 'no net')}")
                elif macro.is_output(pin) and role == TIE_ROLE:
                    if pins.get(pin) != tie_net:
                        offenders.append(f"{cell.name}/{pin} drives {pins.get(pin, 'no net')}")
                elif macro.is_output(pin):
                    outputs += 1
                    if pin in pins:
                        offenders.append(f"{cell.name}/{pin} drives {pins[pin]}")
    return offenders, inputs, outputs, tie_nets


def report_connections(report, design, settings, groups, edits=None):
    offenders = []
    listed = {}
    if edits is not None:
        offenders, listed = check_edits(report, design, settings, groups, edits)
    pin_offenders, inputs, outputs, tie_nets = spare_pins(design, settings, groups, listed)
    offenders += pin_offenders

    # Every tie net: one driver, its group's tie cell, and loads of its group only
    named = re.compile(re.escape(settings.prefix) + r"g\d\d+_" + TIE_NET_SUFFIX + "$")
    for net in sorted(name for name in design.nets if named.match(name) and name not in tie_nets):
        offenders.append(f"{net} belongs to no group")
    for net, group in tie_nets.items():
        if net not in design.nets:
            continue
        tie_cell = group.cells.get(TIE_ROLE)
        drivers = design.drivers(net)
        if len(drivers) != 1 or tie_cell is None or drivers[0][0] != tie_cell.name:
            offenders.append(f"{net} driven by {' '.join('/'.join(pair) for pair in drivers) or 'nothing'}")
        strangers = [f"{instance}/{pin}" for instance, pin in design.loads(net)
                     if instance not in {cell.name for cell in group.cells.values()}]
        if strangers:
            offenders.append(f"{net} loads {' '.join(strangers)} outside {group.id}")

    summary = (f"{len(tie_nets)} tie nets each driven by its own tie cell, {inputs} spare inputs tied, "
               f"{outputs} spare outputs open")
    if edits is not None:
        used = [group.cells[role].name for group in groups for role in group.used]
        on_spares = sum(1 for instance, _ in listed if instance in used)
        summary += (f", {len(listed)} pins on the edit list's nets ({on_spares} of them on "
                    f"{len(used)} used spares)")
    report.check("connections", not offenders, f"{len(offenders)} offenders: {shown(offenders)}" if offenders
                 else summary)


def report_coverage(report, design, settings, groups, edited):
    grid = reach_grid(groups, settings)
    cells = logic_cells(design, settings)
    counted = sum(1 for group in groups if group.available())
    if not counted:
        kind = "group with unused spares" if edited else "complete group"
        report.check("coverage", False, f"no {kind} for {len(cells)} logic cells")
        return
    distance, cell, group, beyond = worst_reach(grid, cells, settings)
    report.check("coverage", beyond == 0,
                 f"worst {distance:.2f} um from {cell.name} at {place(cell)} to {group.id}, "
                 f"{beyond} of {len(cells)} logic cells beyond {settings.reach} um"
                 + (f", over the {counted} groups with unused spares" if edited else ""))


def worst_reach(grid, cells, settings):
    """Worst distance from a cell to the nearest point of the grid, that cell and point, and the cells beyond reach."""
    worst = (-1.0, None, None)
    beyond = 0
    for cell in cells:
        distance, point = grid.nearest(cell.x, cell.y)[0]
        if distance > settings.reach:
            beyond += 1
        if distance > worst[0]:
            worst = (distance, cell, point[2])
    return worst + (beyond,)


def role_reach(design, settings, groups):
    """Groups with the role's spare unused, worst distance, farthest logic cell and cells beyond reach, by role."""
    cells = logic_cells(design, settings)
    results = {}
    known = {}
    for role in settings.group:
        if role == TIE_ROLE:
            continue
        holding = [group for group in groups if not group.problems and role in group.cells and role not in group.used]
        key = tuple(group.id for group in holding)
        if key not in known:
            if holding:
                grid = PointGrid([(group.x, group.y, group) for group in holding], settings.reach)
                distance, cell, _, beyond = worst_reach(grid, cells, settings)
                known[key] = (len(holding), distance, cell.name, beyond)
            else:
                known[key] = (0, None, "-", len(cells))
        results[role] = known[key]
    return results


def reach_columns(count, distance, beyond):
    worst = "none" if distance is None else f"{distance:.2f}"
    return f"{count:>6} {worst:>7} {beyond:>6}"


def report_role_reach(report, design, settings, groups, baseline_path):
    baseline = Design(baseline_path, design.macros)
    report.info(f"read baseline {baseline_path}: {len(baseline.components)} components, {len(baseline.nets)} nets")
    baseline_groups, _ = find_groups(baseline, settings)

    # The baseline's spares count as unused only where every one is tied and open
    offenders = spare_pins(baseline, settings, baseline_groups, {})[0]
    if offenders:
        raise ReportError(f"baseline {baseline_path}: {len(offenders)} spare pins off their tie nets "
                          f"({shown(offenders)}), so it is no baseline of unused spares")

    release = role_reach(design, settings, groups)
    before = role_reach(baseline, settings, baseline_groups)
    report.info(f"reach by role, for information, since the {settings.reach} um target applies to the group "
                f"reach above: the groups that hold an unused spare of the role, the worst distance (um) from a "
                f"placed logic cell to the centre of the nearest one and the logic cells beyond {settings.reach} um, "
                f"in the release and in the baseline")
    report.info(f"  {'':<29} {'release':<21}   baseline")
    report.info(f"  {'role':<6} {'cell':<22} {'groups':>6} {'worst':>7} {'beyond':>6}   "
                f"{'groups':>6} {'worst':>7} {'beyond':>6}  farthest logic cell in the release")
    for role, (count, distance, farthest, beyond) in release.items():
        count_before, distance_before, _, beyond_before = before[role]
        report.info(f"  {role:<6} {settings.group[role]:<22} {reach_columns(count, distance, beyond)}   "
                    f"{reach_columns(count_before, distance_before, beyond_before)}  {farthest}")


def trace_clock(design, leaf, memo):
    """Clock, gated and scheduled flags of a leaf net, tracing its drivers to a root."""
    chain = []
    net = leaf
    while net not in memo:
        if len(chain) > LONGEST_CLOCK_PATH:
            raise ReportError(f"clock leaf {leaf}: no root within {LONGEST_CLOCK_PATH} nets")
        drivers = design.drivers(net)
        if len(drivers) != 1 or drivers[0][0] == "PIN":
            raise ReportError(f"clock leaf {leaf}: net {net} has drivers {drivers}, not one cell")
        instance = drivers[0][0]
        if instance in CLOCK_ROOTS:
            chain.append((net, False))
            state = (CLOCK_ROOTS[instance], False, False)
            break
        master = design.components[instance].master
        inputs = design.macro(instance).inputs()
        if master.startswith(PASSING_PREFIXES) and len(inputs) == 1:
            source = inputs[0]
        elif master.startswith(GATE_PREFIXES) and "CLK" in inputs:
            source = "CLK"
        else:
            raise ReportError(f"clock leaf {leaf}: {instance} ({master}) on its path is no buffer, "
                              f"inverter, clock gate or clock root")
        chain.append((net, master.startswith(GATE_PREFIXES)))
        if source not in design.pins[instance]:
            raise ReportError(f"clock leaf {leaf}: {instance}/{source} is on no net")
        net = design.pins[instance][source]
    else:
        state = memo[net]

    for net, gate in reversed(chain):
        clock, gated, scheduled = state
        macro_load = any(instance != "PIN" and design.components[instance].kind == "macro"
                         for instance, _ in design.loads(net))
        state = (clock, gated or gate, scheduled or macro_load)
        memo[net] = state
    return state


def report_clock_leaves(report, design, settings, groups, edited):
    registers = [component for name, component in design.components.items()
                 if component.kind == "register" and not name.startswith(settings.prefix)]
    if len(registers) < settings.unit_registers:
        raise ReportError(f"{len(registers)} registers, fewer than spare_unit_registers")
    register_grid = PointGrid([(register.x, register.y, register) for register in registers], REGISTER_BUCKET)
    order = {name: index for index, name in enumerate(design.components)}

    # Leaves: the nets on register clock pins, each with its registers
    leaves = collections.defaultdict(list)
    for register in registers:
        net = design.pins[register.name].get("CLK")
        if net is None:
            raise ReportError(f"register {register.name} has no net on CLK")
        leaves[net].append(register)
    memo = {}
    states = {net: trace_clock(design, net, memo) for net in sorted(leaves)}

    # Sinks of ungated, unscheduled leaves by unit
    sinks = {}
    for unit, clocks in settings.clock_units.items():
        points = []
        for net, (clock, gated, scheduled) in states.items():
            if clock in clocks and not gated and not scheduled and any(
                    unit_of(register.name) == unit for register in leaves[net]):
                points += [(register.x, register.y, register) for register in leaves[net]]
        sinks[unit] = PointGrid(points, REGISTER_BUCKET) if points else None
    free = sum(1 for clock, gated, scheduled in states.values() if not gated and not scheduled)
    report.info(f"{len(leaves)} clock leaves traced to their roots, {free} ungated and unscheduled")

    worst = None
    counted = 0
    units = set()
    for group in groups:
        # only registers within reach vote; a group with none has no unit
        # equal distances in the DEF's order, as the insertion ranks them
        found = register_grid.nearest(group.x, group.y, settings.unit_registers + TIE_MARGIN)
        found.sort(key=lambda pair: (round(pair[0] * 1000), order[pair[1][2].name]))
        nearest = [pair for pair in found[:settings.unit_registers] if pair[0] <= settings.reach]
        votes = collections.Counter(unit_of(point[2].name) for _, point in nearest)
        top = max(votes.values(), default=0)
        unit = next((unit_of(point[2].name) for _, point in nearest if votes[unit_of(point[2].name)] == top), "-")
        text = f"group {group.id} at ({group.x:.2f}, {group.y:.2f}) unit {unit}"
        if unit not in settings.clock_units:
            report.info(f"{text} clock sink -")
            continue
        if sinks[unit] is None:
            distance = float("inf")
            text += f" clock sink none ({unit} has no ungated, unscheduled leaf)"
        else:
            distance, point = sinks[unit].nearest(group.x, group.y)[0]
            text += f" clock sink {distance:.2f} um ({point[2].name})"

        if not group.available():
            reason = "incomplete as built" if group.problems else "every logic spare used"
            report.info(f"{text}, not counted ({reason})")
            continue
        if group.used:
            text += f", {' '.join(group.used)} used"
        report.info(text)
        counted += 1
        units.add(unit)
        if worst is None or distance > worst[0]:
            worst = (distance, group, unit)
    kind = " with unused spares" if edited else ""
    if worst is None:
        report.check("clock_reach", False, f"no group{kind} lies in {', '.join(settings.clock_units)}")
        return
    distance, group, unit = worst
    missing = [unit for unit in settings.clock_units if unit not in units]
    report.check("clock_reach", distance <= settings.clock_reach and not missing,
                 f"worst {distance:.2f} um ({group.id} in {unit}) over {counted} groups{kind} in "
                 f"{', '.join(settings.clock_units)} (max {settings.clock_reach} um)"
                 + (f", no group counted in {', '.join(missing)}" if missing else ""))


def report_near_critical(report, design, settings, groups, path):
    names = []
    headed = False
    with open(path) as stream:
        for line in stream:
            headed = headed or line.startswith("# cells on ")
            name = line.split("#", 1)[0].strip()
            if name:
                names.append(plain(name))
    missing = [name for name in names if name not in design.components]
    if missing:
        raise ReportError(f"{path}: {len(missing)} names not in the DEF: {shown(missing)}")
    # The finish stage writes its heading and then one name a line, so a list
    # with the heading and no name means that no path was near critical
    if not names and headed:
        report.info(f"near-critical none: {path} lists no cell")
        return
    if not names:
        raise ReportError(f"{path}: no heading and no instance names")
    grid = group_grid(groups, settings)
    worst = None
    for name in names:
        cell = design.components[name]
        found = grid.nearest(cell.x, cell.y)
        if not found:
            raise ReportError("no complete group for the near-critical cells")
        distance, point = found[0]
        report.info(f"near-critical {name} nearest {point[2].id} at {distance:.2f} um")
        if worst is None or distance > worst[0]:
            worst = (distance, name, point[2])
    report.info(f"near-critical worst {worst[0]:.2f} um ({worst[1]} to {worst[2].id}) over {len(names)} cells")


def report_read_logic(report, design, settings, groups, pattern):
    registers = [component for name, component in design.components.items()
                 if component.kind == "register" and fnmatch.fnmatchcase(name, pattern)]
    if not registers:
        raise ReportError(f"no register matches {pattern}")

    # Combinational fan-in, level by level
    spares = spare_names(design, settings)
    cone = set()
    frontier = registers
    for _ in range(FANIN_LEVELS):
        following = []
        for cell in frontier:
            macro = design.macro(cell.name)
            for pin in macro.inputs():
                if cell.kind == "register" and pin in TEST_PINS:
                    continue
                net = design.pins[cell.name].get(pin)
                if net is None:
                    continue
                for driver, _ in design.drivers(net):
                    if driver == "PIN" or driver in cone or driver in spares:
                        continue
                    component = design.components[driver]
                    if component.kind == "logic":
                        cone.add(driver)
                        following.append(component)
        frontier = following
    if not cone:
        report.info(f"read logic: no combinational cell within {FANIN_LEVELS} levels of {pattern}")
        return
    x = sum(design.components[name].x for name in cone) / len(cone)
    y = sum(design.components[name].y for name in cone) / len(cone)
    report.info(f"read logic: {len(cone)} cells within {FANIN_LEVELS} levels of {len(registers)} registers "
                f"({pattern}), centroid ({x:.2f}, {y:.2f})")
    found = group_grid(groups, settings).nearest(x, y, NEAREST_GROUPS)
    nearest = ", ".join(f"{point[2].id} {distance:.2f} um" for distance, point in found)
    report.info(f"read logic nearest groups: {nearest or 'none, no complete group'}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--near-critical")
    parser.add_argument("--read-logic-registers", default="u_regs.prdata_q*")
    parser.add_argument("--edits")
    parser.add_argument("--baseline-def")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    if bool(arguments.edits) != bool(arguments.baseline_def):
        parser.error("--edits and --baseline-def go together")

    report = Report()
    try:
        settings = read_settings(arguments.settings)
        macros = read_lef(arguments.lef_dir)
        design = Design(arguments.def_file, macros)
        report.info(f"read {arguments.def_file}: {len(design.components)} components, {len(design.nets)} nets")
        groups, strays = find_groups(design, settings)
        if not groups and not strays:
            raise ReportError(f"no {settings.prefix} cell in {arguments.def_file}")
        edits = None
        if arguments.edits:
            edits = read_edits(arguments.edits)
            mark_used(groups, edits)
            used = sum(len(group.used) for group in groups)
            report.info(f"read {arguments.edits}: {len(edits)} edits, {used} used spares, "
                        f"whose groups are no longer complete")

        edited = edits is not None
        report_counts(report, design, settings, groups, strays, edited)
        report_connections(report, design, settings, groups, edits)
        report_coverage(report, design, settings, groups, edited)
        if edited:
            report_role_reach(report, design, settings, groups, arguments.baseline_def)
        report_clock_leaves(report, design, settings, groups, edited)
        if arguments.near_critical:
            report_near_critical(report, design, settings, groups, arguments.near_critical)
        report_read_logic(report, design, settings, groups, arguments.read_logic_registers)
        status = 1 if report.failed else 0
    except (ReportError, EditListError, OSError) as error:
        report.lines.append(f"spare_report: error: {error}")
        print(report.lines[-1], file=sys.stderr)
        status = 2

    # A crash must not end as a missed target, which exits 1
    except Exception:
        traceback.print_exc()
        report.lines.append("spare_report: error: crashed, see the traceback")
        status = 2

    report.lines.append(f"spare_report: {['pass', 'fail', 'error'][status]}")
    print(report.lines[-1])
    directory = os.path.dirname(arguments.output)
    if directory:
        os.makedirs(directory, exist_ok=True)
    with open(arguments.output, "w") as stream:
        stream.write("\n".join(report.lines) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
