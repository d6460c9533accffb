#!/usr/bin/env python3
"""Rewrites a copied tree's design description so that its paths name the copy
from the project's root, where the sign-off command reads them.

usage: relocate_design.py DESIGN_JSON PREFIX [--clock PORT=NS] [--flow-config FILE] [--sdc FILE ...]

The options set a derivative's own core period and flow settings; without
them the description keeps the original's."""
import json
import sys

path, prefix = sys.argv[1], sys.argv[2].rstrip("/") + "/"
options = sys.argv[3:]
with open(path) as handle:
    design = json.load(handle)

design["files"] = [prefix + name for name in design["files"]]
design["inc"] = [prefix + name for name in design["inc"]]
bench = design["bench"]
for key in ("files", "inc", "data"):
    bench[key] = [prefix + name for name in bench[key]]

sdc = []
while options:
    option = options.pop(0)
    if not options:
        sys.exit(f"relocate_design.py: {option} needs a value")
    value = options.pop(0)
    if option == "--clock":
        port, period = value.split("=")
        clocks = [clock for clock in design["clocks"] if clock["port"] == port]
        if len(clocks) != 1:
            sys.exit(f"relocate_design.py: no clock on port {port}")
        clocks[0]["period_ns"] = clocks[0]["target_ns"] = float(period)
    elif option == "--flow-config":
        design["flow"]["config"] = value
    elif option == "--sdc":
        sdc.append(value)
    else:
        sys.exit(f"relocate_design.py: unknown option {option}")
if sdc:
    design["flow"]["sdc"] = sdc

with open(path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
