#!/usr/bin/env python3
"""Checks that the faster grade's design JSON is the 937.5 MHz one with only its clock and flow constraints changed.

    check_grade_design.py DESIGN_JSON FAST_DESIGN_JSON

Exits 1 with the differing keys otherwise, so that a bench run, a file or a setting added to one grade only shows.
"""

import json
import sys

FAST_PERIOD_NS = 0.914286
FAST_FLOW_SDC = ["constraints/eru_flow_fast.sdc"]

if len(sys.argv) != 3:
    sys.exit("usage: check_grade_design.py DESIGN_JSON FAST_DESIGN_JSON")
with open(sys.argv[1]) as handle:
    slow = json.load(handle)
with open(sys.argv[2]) as handle:
    fast = json.load(handle)

problems = []
core = [clock for clock in fast.get("clocks", []) if clock.get("port") == "clk"]
if len(core) != 1 or core[0].get("period_ns") != FAST_PERIOD_NS or core[0].get("target_ns") != FAST_PERIOD_NS:
    problems.append(f"clk is not one clock at {FAST_PERIOD_NS} ns: {core}")
if fast.get("flow", {}).get("sdc") != FAST_FLOW_SDC:
    problems.append(f"flow sdc is {fast.get('flow', {}).get('sdc')}, expected {FAST_FLOW_SDC}")

# Everything else equal
for design in (slow, fast):
    for clock in design.get("clocks", []):
        if clock.get("port") == "clk":
            clock["period_ns"] = clock["target_ns"] = None
    design.get("flow", {}).pop("sdc", None)
for key in sorted(set(slow) | set(fast)):
    if slow.get(key) != fast.get(key):
        problems.append(f"{key} differs")

for problem in problems:
    print(f"check_grade_design: FAIL {problem}")
if problems:
    sys.exit(1)
print(f"check_grade_design: PASS {sys.argv[2]} is {sys.argv[1]} with clk at {FAST_PERIOD_NS} ns and its own flow constraints")
