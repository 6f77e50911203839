#!/usr/bin/env python3
# ============================================================================
# eco_design.py -- design description of a patched copy of the project
# ============================================================================
"""Writes the design description of a patched copy, read from the project's
root: RTL, bench, cases and model are taken from the copy, and every bench
run reads the copy's cases."""

import json
import sys

source, prefix, target = sys.argv[1:4]
prefix = prefix.rstrip("/") + "/"
with open(source) as stream:
    design = json.load(stream)

design["files"] = [prefix + path for path in design["files"]]
design["model"] = prefix + design["model"]
bench = design["bench"]
bench["files"] = [prefix + path for path in bench["files"]]
bench["data"] = [prefix + path for path in bench["data"]]
bench["plusargs"] = [f"{entry} +cases={prefix}tests/cases/" for entry in bench["plusargs"]]

with open(target, "w") as stream:
    json.dump(design, stream, indent=2)
    stream.write("\n")
print(f"{target}: {len(design['files'])} RTL files and {len(bench['plusargs'])} bench runs from {prefix}")
