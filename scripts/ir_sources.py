#!/usr/bin/env python3
"""Source file for the static drop solve of the grid from a [power] sources TOML file.

Usage: ir_sources.py SOURCES.toml NET VOLTS SIZE_UM OUT.csv

Each feed point of NET (layer, x, y in um) becomes a line 'x, y, size, volts'. The layer must be
the top supply layer M9, where the analysis places its sources; anything else is an error, as is
a net without feed points.
"""
import sys
import tomllib


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    path, net, volts, size, out = sys.argv[1:]
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    points = config.get("power", {}).get("sources", {}).get(net)
    if not points:
        sys.exit(f"ir_sources: no feed points for {net} in {path}")
    lines = []
    for point in points:
        if len(point) != 3 or point[0] != "M9":
            sys.exit(f"ir_sources: feed point {point} of {net} is not on M9")
        lines.append(f"{float(point[1]):.3f}, {float(point[2]):.3f}, {float(size):.3f}, {float(volts):.4f}")
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"ir_sources: {net} {len(lines)} feed points from {path}")


if __name__ == "__main__":
    main()
