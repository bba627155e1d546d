#!/usr/bin/env python3
"""Writes the 133 MHz grade's design description: files from its patched copy, core_clk at the grade's period."""
import json
import sys

source, copy, output, period = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])

with open(source) as handle:
    design = json.load(handle)

design["files"] = [f"{copy}/{path}" for path in design["files"]]
design["bench"]["files"] = [f"{copy}/{path}" for path in design["bench"]["files"]]

core = [clock for clock in design["clocks"] if clock["port"] == "core_clk"]
if len(core) != 1 or design["clocks"][0] is not core[0]:
    sys.exit("design.py: core_clk must be the first clock, since sign-off passes the first clock's period to the bench")
core[0]["period_ns"] = period
core[0]["target_ns"] = period

with open(output, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
