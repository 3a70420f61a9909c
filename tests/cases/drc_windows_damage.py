#!/usr/bin/env python3
"""Damaged copies of an ECO's change logs, on which scripts/drc_windows.py --eco must fail.

Usage: drc_windows_damage.py CHANGES ROUTE_CHANGES OUT_DIR KIND

KIND line: the routing log gains a line of no known form.
KIND net: the routing log loses its first touched net, whose wiring differs from the start's.
KIND cell: the cell log loses its first added cell.
OUT_DIR receives eco_changes.rpt and eco_route_changes.rpt, the other one copied unchanged.
"""
import os
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    changes, route_changes, out, kind = sys.argv[1:]
    with open(changes) as handle:
        cells = handle.readlines()
    with open(route_changes) as handle:
        routes = handle.readlines()
    if kind == "line":
        routes.append("rerouted _000010_\n")
    elif kind == "net":
        routes.remove(next(line for line in routes if line.startswith("rerouted ") and " touched " in line))
    elif kind == "cell":
        cells.remove(next(line for line in cells if line.startswith("added ")))
    else:
        sys.exit(f"drc_windows_damage: unknown kind {kind}")
    os.makedirs(out)
    with open(os.path.join(out, "eco_changes.rpt"), "w") as handle:
        handle.writelines(cells)
    with open(os.path.join(out, "eco_route_changes.rpt"), "w") as handle:
        handle.writelines(routes)


if __name__ == "__main__":
    main()
