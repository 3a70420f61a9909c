#!/usr/bin/env python3
"""Writes a copy of a design JSON with the core clock's period (and target) set to another value.

    period_design.py DESIGN_JSON PERIOD_NS OUT_JSON
"""

import json
import sys

if len(sys.argv) != 4:
    sys.exit("usage: period_design.py DESIGN_JSON PERIOD_NS OUT_JSON")
source, period, out = sys.argv[1:]
with open(source) as handle:
    design = json.load(handle)

core = [clock for clock in design["clocks"] if clock["port"] == "clk"]
if len(core) != 1:
    sys.exit(f"period_design.py: {source} has {len(core)} clocks on port clk, expected one")
core[0]["period_ns"] = float(period)
core[0]["target_ns"] = float(period)
with open(out, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
