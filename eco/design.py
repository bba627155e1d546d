#!/usr/bin/env python3
"""Writes the design description of a patched copy: RTL and bench files from the copy, extra bench runs added."""
import json
import sys

source, copy, output = sys.argv[1], sys.argv[2], sys.argv[3]
extra_plusargs = sys.argv[4:]

with open(source) as handle:
    design = json.load(handle)

design["files"] = [f"{copy}/{path}" for path in design["files"]]
design["bench"]["files"] = [f"{copy}/{path}" for path in design["bench"]["files"]]
design["bench"]["plusargs"] = design["bench"]["plusargs"] + extra_plusargs

with open(output, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
