#!/usr/bin/env python3
"""Remove the spare group that leaves the most logic cells out of reach, in place."""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import edit_list
import spare_report


def choose_group(design, settings, edits):
    groups, _ = spare_report.find_groups(design, settings)

    # A group that the fix uses is not removed, since its cells stay on the fix's nets, but its
    # unused spares still give reach
    if edits is not None:
        spare_report.mark_used(groups, edits)
    complete = [group for group in groups if group.complete]
    if len(complete) < 2:
        raise spare_report.ReportError(f"{len(complete)} complete groups, too few to remove one")
    grid = spare_report.reach_grid(groups, settings)

    # A cell only loses its reach when its nearest group goes and the next one is too far
    lost = {group.id: 0 for group in complete}
    already = 0
    for cell in spare_report.logic_cells(design, settings):
        (first, nearest), (second, _) = grid.nearest(cell.x, cell.y, 2)
        if first > settings.reach:
            already += 1
        elif second > settings.reach and nearest[2].id in lost:
            lost[nearest[2].id] += 1
    group = max(complete, key=lambda candidate: (lost[candidate.id], -int(candidate.number)))
    return group, already + lost[group.id]


def rewrite(path, names, net):
    removed = {"COMPONENTS": 0, "NETS": 0}
    section = None
    skipping = False
    temporary = path + ".new"
    with open(path) as source, open(temporary, "w") as target:
        for line in source:
            words = line.split()
            if words[:1] in (["COMPONENTS"], ["NETS"]) and len(words) == 3:
                section = words[0]
                header = line
                body = []
                continue
            if section is None:
                target.write(line)
                continue

            # Records of the section, less the removed ones, behind a corrected count
            if words == ["END", section]:
                count = int(header.split()[1]) - removed[section]
                target.write(f"{section} {count} ;\n")
                target.writelines(body)
                target.write(line)
                section = None
                continue
            if skipping:
                skipping = not line.rstrip().endswith(";")
                continue
            if words[:1] == ["-"]:
                name = spare_report.plain(words[1])
                if (section == "COMPONENTS" and name in names) or (section == "NETS" and name == net):
                    removed[section] += 1
                    skipping = not line.rstrip().endswith(";")
                    continue
            body.append(line)
    if removed["COMPONENTS"] != len(names) or removed["NETS"] != 1:
        os.remove(temporary)
        raise spare_report.ReportError(f"removed {removed['COMPONENTS']} of {len(names)} components and "
                                       f"{removed['NETS']} tie nets")
    os.replace(temporary, path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", nargs="?", default="build/spare/final.def")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7", "lef"))
    parser.add_argument("--settings", default="flow/settings/eco_spare.tcl")
    parser.add_argument("--edits")
    arguments = parser.parse_args()

    try:
        settings = spare_report.read_settings(arguments.settings)
        design = spare_report.Design(arguments.def_file, spare_report.read_lef(arguments.lef_dir))
        edits = edit_list.read_edits(arguments.edits) if arguments.edits else None
        group, beyond = choose_group(design, settings, edits)
        names = {cell.name for cell in group.cells.values()}
        net = f"{settings.prefix}g{group.number}_{spare_report.TIE_NET_SUFFIX}"
        rewrite(arguments.def_file, names, net)
    except (spare_report.ReportError, edit_list.EditListError, OSError) as error:
        print(f"spare_group_removed: error: {error}", file=sys.stderr)
        return 2
    print(f"spare_group_removed: {group.id} at ({group.x:.2f}, {group.y:.2f}) removed with {len(names)} cells "
          f"and {net} from {arguments.def_file}, {beyond} logic cells beyond {settings.reach} um without it")
    return 0


if __name__ == "__main__":
    sys.exit(main())
