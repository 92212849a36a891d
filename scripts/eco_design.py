#!/usr/bin/env python3
"""design.json of the patched copy: every source, bench file, include folder,
data folder and the model point into the copy, and each bench run reads its
symbol cases from the copy's case folder."""

import argparse
import json


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="the project's design.json")
    parser.add_argument("copy", help="folder of the patched copy, from the project's root")
    parser.add_argument("output")
    arguments = parser.parse_args()

    prefix = arguments.copy.rstrip("/") + "/"
    with open(arguments.source) as handle:
        design = json.load(handle)

    design["files"] = [prefix + path for path in design["files"]]
    design["inc"] = [prefix + path for path in design["inc"]]
    design["model"] = prefix + design["model"]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [prefix + path for path in bench.get(key, [])]
    cases = prefix + "tests/cases"
    if cases not in bench["data"]:
        raise SystemExit(f"eco_design: the bench reads no case folder {cases}")
    bench["plusargs"] = [f"{run} +cases={cases}" for run in bench["plusargs"]]

    with open(arguments.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
