#!/usr/bin/env python3
"""design.json of the 1.2 GHz grade, from the patched copy's: the same
sources, bench and model, with clk_core at the grade's period and the
grade's functional constraints."""

import argparse
import json


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="design.json of the patched copy")
    parser.add_argument("output")
    parser.add_argument("--period-ns", type=float, required=True, help="clk_core period of the grade")
    parser.add_argument("--sdc", required=True, help="the grade's functional constraints")
    arguments = parser.parse_args()

    with open(arguments.source) as handle:
        design = json.load(handle)

    core = [clock for clock in design["clocks"] if clock["port"] == "clk_core"]
    if len(core) != 1 or design["clocks"][0] is not core[0]:
        raise SystemExit("grade_design: clk_core must be the first clock, since the bench takes its period")
    core[0]["period_ns"] = arguments.period_ns
    core[0]["target_ns"] = arguments.period_ns
    design["flow"]["sdc"] = [arguments.sdc]

    with open(arguments.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
