#!/usr/bin/env python3
"""Rewrites a copied tree's design description so that its paths name the copy
from the project's root, where the sign-off command reads them."""
import json
import sys

path, prefix = sys.argv[1], sys.argv[2].rstrip("/") + "/"
with open(path) as handle:
    design = json.load(handle)

design["files"] = [prefix + name for name in design["files"]]
design["inc"] = [prefix + name for name in design["inc"]]
bench = design["bench"]
for key in ("files", "inc", "data"):
    bench[key] = [prefix + name for name in bench[key]]

with open(path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
