#!/usr/bin/env python3
"""Write the integration notes' tables of release 1.4: the layers that the fix
changes, the spare cells that it uses, the spare cells left and the reach of
each spare role beside release 1.3's."""

import argparse
import collections
import csv
import re
import sys

from edit_list import EditListError, read_edits
from spare_table import read_mix, table

COMPONENT = re.compile(r"^\s*-\s+spare_cell_(g\d+)_(\w+)\s+(\S+)\s", re.M)
REACH_HEADER = re.compile(r"^spare_report: reach by role, .* since the ([\d.]+) um target")
REACH_ROW = re.compile(r"^spare_report:\s+(\w+)\s+(\S+)\s+(\d+)\s+(\S+)\s+(\d+)\s+(\d+)\s+(\S+)\s+(\d+)\s+\S+$")


def read_layers(path):
    with open(path) as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    needed = {"layer", "name", "changed polygons", "area um2", "verdict"}
    if not rows or not needed <= set(rows[0]):
        sys.exit(f"sat_table: {path} lacks the columns {sorted(needed)}")
    return rows


def read_reach(path, mix):
    """Reach target (um) and, by role, the release's and the baseline's groups, worst distance and cells beyond."""
    with open(path) as stream:
        lines = stream.read().splitlines()
    if not lines or lines[-1] != "spare_report: pass":
        sys.exit(f"sat_table: {path} does not end in a pass")
    start = next((index for index, line in enumerate(lines) if REACH_HEADER.match(line)), None)
    if start is None:
        sys.exit(f"sat_table: {path} has no reach by role")
    target = float(REACH_HEADER.match(lines[start]).group(1))
    reach = {}
    for line in lines[start + 3:]:
        match = REACH_ROW.match(line)
        if not match:
            break
        role, cell, *figures = match.groups()
        if role in reach or mix.get(role) != cell:
            sys.exit(f"sat_table: {path} gives role {role} twice or with a cell other than the settings' ({line})")
        reach[role] = ((figures[0], figures[1], figures[2]), (figures[3], figures[4], figures[5]))
    missing = [role for role in mix if role != "tielo" and role not in reach]
    if missing:
        sys.exit(f"sat_table: {path} gives no reach for {', '.join(missing)}")
    return target, reach


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="release 1.4's final DEF")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--layers", required=True, help="the layer compare's table (make sat-layers)")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--spare-report", required=True, help="the spare report with the edit list (make sat-report)")
    parser.add_argument("--run", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    mix = dict(read_mix(args.settings))
    with open(args.def_file) as stream:
        placed = {(group, role): cell for group, role, cell in COMPONENT.findall(stream.read())}
    if not placed:
        sys.exit(f"sat_table: {args.def_file} holds no spare cell")

    # Spares used, each with the nets on its pins
    used = collections.OrderedDict()
    try:
        edits = read_edits(args.edits)
    except EditListError as error:
        sys.exit(f"sat_table: {error}")
    for edit in edits:
        match = re.fullmatch(r"spare_cell_(g\d+)_(\w+)", edit.instance)
        if not match:
            continue
        key = (match.group(1), match.group(2))
        if key not in placed or placed[key] != mix.get(key[1]):
            sys.exit(f"sat_table: {edit.instance} is not a spare of {args.def_file}")
        used.setdefault(key, []).append(f"{edit.pin} ``{edit.net}``")
    if not used:
        sys.exit(f"sat_table: {args.edits} uses no spare cell")

    # Spares left in each group, the tie cell aside
    groups = sorted({group for group, _ in placed}, key=lambda name: int(name[1:]))
    logic_roles = [role for role in mix if role != "tielo"]
    left = []
    for group in groups:
        taken = [role for role in logic_roles if (group, role) in used]
        if taken:
            left.append([group, len(logic_roles) - len(taken), ", ".join(taken)])
    complete = len(groups) - len(left)

    # Reach of the roles that the fix used, and of any other whose figures moved
    target, reach = read_reach(args.spare_report, mix)
    used_roles = {role for _, role in used}
    changed_roles = [role for role in logic_roles if role in used_roles or reach[role][0] != reach[role][1]]
    kept_roles = [role for role in logic_roles if role not in changed_roles]
    reach_rows = [[f"``{role}``", *(value for pair in zip(*reach[role]) for value in pair)] for role in changed_roles]
    if kept_roles and len({reach[role][0] for role in kept_roles}) == 1:
        count, worst, beyond = reach[kept_roles[0]][0]
        kept_text = (f"The other {len(kept_roles)} logic roles ({', '.join(kept_roles)}) keep release 1.3's reach: "
                     f"{count} groups, worst {worst} um, {beyond} logic cells beyond {target} um.")
    elif kept_roles:
        kept_text = f"The other {len(kept_roles)} logic roles ({', '.join(kept_roles)}) keep release 1.3's figures."
    else:
        kept_text = "No logic role keeps release 1.3's figures."
    by_group = collections.Counter(group for group, _ in used)
    most = max(by_group, key=lambda group: (by_group[group], group))

    layers = read_layers(args.layers)
    changed = [row for row in layers if row["verdict"] != "unchanged"]
    kept = [row["name"] for row in layers if row["verdict"] == "unchanged"]

    lines = [
        f".. Generated by scripts/sat_table.py (make sat-integration-tables RUN={args.run}) from the build of",
        f"   run {args.run}, its layer compare and its spare report. Do not edit.",
        "",
        f"Layers that release 1.4 changes against release 1.3 (layer compare of run {args.run}), which are the "
        "masks to order again:",
        "",
        table(["Layer", "Name", "Changed polygons", "Area (um2)"],
              [[row["layer"], row["name"], row["changed polygons"], row["area um2"]] for row in changed]),
        "",
        f"Every other layer of the GDS is unchanged ({len(kept)} layers, M1 and every layer below it among them).",
        "",
        f"Spare cells that release 1.4 uses ({len(used)}), with the nets on their pins:",
        "",
        table(["Group", "Role", "Cell", "Pins"],
              [[group, f"``{role}``", f"``{placed[(group, role)]}``", ", ".join(pins)]
               for (group, role), pins in used.items()]),
        "",
        f"Groups that release 1.4 uses, with the logic spares left in each ({complete} of {len(groups)} groups "
        f"keep all {len(logic_roles)} of theirs):",
        "",
        table(["Group", "Logic spares left", "Used"], left),
        "",
        f"Reach of the logic roles that release 1.4 uses, beside release 1.3's (spare report of run {args.run} "
        "with the edit list): the groups that still hold an unused spare of the role, the worst distance from a "
        f"placed logic cell to the centre of the nearest of them, and the logic cells farther than {target} um. "
        f"Group {most} gave {by_group[most]} roles to the fix.",
        "",
        table(["Role", "Groups (1.4)", "Groups (1.3)", "Worst, um (1.4)", "Worst, um (1.3)",
               f"Beyond {target} um (1.4)", f"Beyond {target} um (1.3)"], reach_rows),
        "",
        kept_text,
        "",
    ]
    with open(args.output, "w") as out:
        out.write("\n".join(lines))
    print(f"sat_table: {len(changed)} changed layers, {len(used)} used spares in {len(left)} groups, "
          f"reach of {len(changed_roles)} roles, written to {args.output}")


if __name__ == "__main__":
    main()
