#!/usr/bin/env python3
"""Logic of some units of a routed DEF by cell function, for the spare mix."""

import argparse
import collections
import os
import re

from spare_report import Design, read_lef, unit_of

# Functions by cell name, first match; buffers and inverters of the clock
# tree, hold repair and timing repair are counted apart
FUNCTIONS = [
    ("inverter", r"^INV"),
    ("buffer", r"^(BUF|HB)"),
    ("2-input NAND, NOR", r"^(NAND2|NOR2)"),
    ("2-input AND, OR", r"^(AND2|OR2)"),
    ("3- and 4-input NAND, NOR", r"^(NAND[34]|NOR[34])"),
    ("3- to 5-input AND, OR", r"^(AND[345]|OR[345])"),
    ("AND-OR, OR-AND", r"^(A|O)(O|A)I?\d"),
    ("XOR, XNOR", r"^X(N)?OR"),
    ("multiplexer", r"^MUX"),
    ("flip-flop", r"^(SDF|DFF|ASYNC)"),
    ("tie", r"^TIE"),
]
REPAIR = re.compile(r"^(clkbuf|clkload|hold|rebuffer|split|buffer|input|output|wire|max_length|place)\d*")


def function_of(master):
    for name, pattern in FUNCTIONS:
        if re.match(pattern, master):
            return name
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef"))
    parser.add_argument("--units", nargs="+", default=["u_regs", "u_status_hs", "u_seq", "u_out"])
    parser.add_argument("--rounds", type=int, default=6)
    args = parser.parse_args()

    design = Design(args.def_file, read_lef(args.lef_dir))
    cells = {name: component for name, component in design.components.items()
             if component.kind in ("register", "logic", "gate") and not name.startswith("spare_cell_")}

    # Registers keep their unit's name; other cells take the unit most common
    # among the cells that they share a net with, in a few rounds
    units = {name: unit_of(name) if cells[name].kind == "register" else None for name in cells}
    neighbours = collections.defaultdict(set)
    for net, connections in design.nets.items():
        members = [instance for instance, _ in connections if instance in cells]
        if len(members) > 24:
            continue
        for member in members:
            neighbours[member].update(other for other in members if other != member)
    for _ in range(args.rounds):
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

    for unit in args.units:
        members = [name for name, owner in units.items() if owner == unit]
        logic = [name for name in members if not REPAIR.match(name)]
        counts = collections.Counter(function_of(cells[name].master) for name in logic)
        repair = len(members) - len(logic)
        shares = ", ".join(f"{function} {count} ({100.0 * count / len(logic):.0f}%)" for function, count in counts.most_common())
        print(f"unit_cell_mix: {unit}: {len(logic)} cells of its logic and {repair} repair and tree cells; {shares}")
    undecided = sum(1 for unit in units.values() if unit is None)
    print(f"unit_cell_mix: {len(cells)} cells, {undecided} in no unit")


if __name__ == "__main__":
    main()
