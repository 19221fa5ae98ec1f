#!/usr/bin/env python3
"""design.json of an ECO revision: the patched copy's, with its paths into the copy."""
import glob
import json
import sys

copy, out = sys.argv[1], sys.argv[2]
design = json.load(open(f"{copy}/design.json"))


def inside(path):
    return f"{copy}/{path}"


design["files"] = [inside(path) for path in design["files"]]
design["inc"] = [inside(path) for path in design["inc"]]
bench = design["bench"]
bench["files"] = [inside(path) for path in bench["files"]]
bench["inc"] = [inside(path) for path in bench["inc"]]
bench["data"] = [inside(path) for path in bench["data"]]
# The bench runs from the project's root, so it is told where the copy's
# case sets are.
bench["plusargs"] = [f"{args} +cases={copy}/tests/cases" for args in bench["plusargs"]]
for key in ("spec", "model"):
    design[key] = inside(design[key])
design["flow"]["sdc"] = [inside(path) for path in design["flow"]["sdc"]]

for pattern in design["files"] + bench["files"]:
    if not glob.glob(pattern):
        sys.exit(f"revision_design: nothing matches {pattern}")
with open(out, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
