#!/usr/bin/env python3
"""Write the [frozen] table of release 1.3's sign-off from the spares' DEF."""

import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def components(path):
    """Instance and cell of every component of a DEF."""
    found = {}
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if match:
                    found[match.group(1)] = match.group(2)
    if not found:
        sys.exit(f"spare_frozen: no components in {path}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the spares' final DEF")
    parser.add_argument("--start", required=True, help="release 1.1's final DEF")
    parser.add_argument("--removed-fill", required=True, help="fillers that the spares took out")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    final = components(args.def_file)
    start = components(args.start)
    with open(args.removed_fill) as stream:
        removed_fill = [line.strip() for line in stream if line.strip()]

    # Only spares and new fill are added, and only fill is taken out
    added = sorted(set(final) - set(start))
    removed = sorted(set(start) - set(final))
    spares = [name for name in added if name.startswith("spare_cell_")]
    others = [name for name in added if not name.startswith("spare_cell_") and not name.startswith("SPARE_FILLER_")]
    if others:
        sys.exit(f"spare_frozen: cells added that are neither spares nor fill: {others[:4]}")
    if sorted(removed) != sorted(removed_fill):
        sys.exit(f"spare_frozen: {len(removed)} cells removed, {len(removed_fill)} fillers listed as taken out")
    flops = [name for name in spares if final[name].startswith("SDF")]
    if not flops:
        sys.exit("spare_frozen: no spare flop")

    with open(args.output, "w") as out:
        out.write("# Written by scripts/spare_frozen.py (make spare-frozen) from the spares' build.\n")
        out.write("# Do not edit; run the target again after a change of the spares.\n")
        out.write(f"# {len(spares)} spare cells and {len(added) - len(spares)} fillers are added, and "
                  f"{len(removed)} fillers of release 1.1 are taken out where spares stand;\n")
        out.write("# the check counts no fill.\n\n")
        out.write("[frozen]\n")
        out.write(f'start = "{args.start}"\n')
        out.write('keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]\n')
        out.write('reason = "release 1.3 adds spare cells by ECO on release 1.1\'s routed database: ports, pins, '
                  'outline, the place of every released cell and the clock tree stay; the exceptions are the spare '
                  'flops, cells with a clock pin that count as added sinks although that pin is tied low"\n')
        out.write("except = [\n")
        out.write(f"    # {len(flops)} spare flops, every input on their group's tie net\n")
        for name in flops:
            out.write(f"    '{name}',\n")
        out.write("]\n")
    print(f"spare_frozen: {len(flops)} spare flops listed, {len(spares)} spares and {len(removed)} fillers taken out")


if __name__ == "__main__":
    main()
