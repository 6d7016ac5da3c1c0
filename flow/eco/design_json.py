#!/usr/bin/env python3
# ============================================================================
# design_json.py : design file of the patched copy, paths from the root
# ============================================================================
"""Writes the patched copy's design file with every source, bench and data
path taken from the project's root, so that sign-off reads the copy."""

import json
import sys


def main():
    source, copy, target = sys.argv[1:4]
    design = json.load(open(source))
    prefix = copy.rstrip("/") + "/"

    def moved(paths):
        return [prefix + path for path in paths]

    design["files"] = moved(design["files"])
    design["inc"] = moved(design.get("inc", []))
    bench = design["bench"]
    bench["files"] = moved(bench["files"])
    bench["inc"] = moved(bench.get("inc", []))
    bench["data"] = moved(bench.get("data", []))
    plusargs = []
    for entry in bench["plusargs"]:
        if "+test=cases" in entry and "+cases_dir=" not in entry:
            entry += f" +cases_dir={prefix}tests/cases"
        plusargs.append(entry)
    bench["plusargs"] = plusargs
    design["model"] = prefix + design["model"]
    with open(target, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")
    print(f"design_json: {target} reads {len(design['files'])} RTL files from {prefix}")


if __name__ == "__main__":
    main()
