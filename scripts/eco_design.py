#!/usr/bin/env python3
"""Writes the patched copy's design JSON: design.json with its RTL and bench paths moved under the copy.

    eco_design.py DESIGN_JSON COPY_DIR OUT_JSON
"""

import json
import sys

if len(sys.argv) != 4:
    sys.exit("usage: eco_design.py DESIGN_JSON COPY_DIR OUT_JSON")
source, copy_dir, out = sys.argv[1:]
with open(source) as handle:
    design = json.load(handle)

moved = ("rtl/", "tb/")


def relocate(path):
    return f"{copy_dir}/{path}" if path.startswith(moved) else path


design["files"] = [relocate(path) for path in design["files"]]
design["bench"]["files"] = [relocate(path) for path in design["bench"]["files"]]
design["model"] = relocate(design["model"])
with open(out, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
