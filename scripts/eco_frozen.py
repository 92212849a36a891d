#!/usr/bin/env python3
"""Writes the [frozen] table of release 1.1's sign-off from the ECO's build:
release 1.0's final layout is the start, and the exceptions are the released
cells that the delta removes and the new clock sinks (the new scan flops and
lockup latches). The frozen check counts no fill, so the release 1.0 fillers
that new cells displaced (build/eco/removed_fill.txt) are not listed: a name
that matches no change fails the check. Their count is in the header."""

import argparse

HEADER = """# Written by scripts/eco_frozen.py (make eco-frozen) from the ECO's build:
# the delta and the new cells. Do not edit; run the target again after a
# change of the ECO.
"""


def read_lines(path):
    with open(path) as handle:
        return [line.rstrip("\n") for line in handle if line.strip() and not line.startswith("#")]


def quoted(names, indent="    "):
    return "\n".join(f"{indent}'{name}'," for name in names)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--delta", required=True)
    parser.add_argument("--removed-fill", required=True)
    parser.add_argument("--new-cells", required=True)
    parser.add_argument("--start", required=True, help="release 1.0's final DEF, from the project's root")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    removed = sorted(fields[1] for fields in (line.split("\t") for line in read_lines(arguments.delta))
                     if fields[0] == "remove")
    fill = sorted(read_lines(arguments.removed_fill))
    sinks = sorted(fields[0] for fields in (line.split("\t") for line in read_lines(arguments.new_cells))
                   if fields[1].startswith(("SDF", "DLL")))
    if not removed or not sinks:
        raise SystemExit("eco_frozen: the delta removes no cell or adds no clock sink; is the build complete?")

    with open(arguments.output, "w") as handle:
        handle.write(HEADER)
        handle.write(f"# The check counts no fill: the {len(fill)} release 1.0 fillers on sites that new\n"
                     f"# cells took are not listed here (the ECO's build lists them).\n")
        handle.write("\n[frozen]\n")
        handle.write(f'start = "{arguments.start}"\n')
        handle.write('keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]\n')
        handle.write('reason = "release 1.1 is an ECO on release 1.0\'s routed database: ports, pins, outline, the place '
                     'of every released cell and the clock tree stay; the exceptions are the released cells of the changed '
                     'cones that the delta removes, and the new '
                     'scan flops and lockup latches, which are new sinks of the clock tree"\n')
        handle.write("except = [\n")
        handle.write(f"    # {len(removed)} released cells of the changed cones, removed by the delta\n")
        handle.write(quoted(removed) + "\n")
        handle.write(f"    # {len(sinks)} new clock sinks: scan flops and lockup latches\n")
        handle.write(quoted(sinks) + "\n")
        handle.write("]\n")
    print(f"eco_frozen: {len(removed)} removed cells, {len(sinks)} new clock sinks listed; {len(fill)} displaced fillers not listed")


if __name__ == "__main__":
    main()
