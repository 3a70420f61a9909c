#!/usr/bin/env python3
"""Which of the die's windows sign-off's sampled DRC runs have covered.

Usage: drc_windows.py START.def FINAL.def COLUMNS ROWS DRC_DIR...

Sign-off's DRC on ASAP7 runs the deck on a draw of the die's windows (COLUMNS x ROWS equal tiles), one
windowN.gds each. A window's tile is read from the median centre of its layers' extents, leaving out layers whose straps run past it. The windows that must be
covered are those that a supply shape added since START.def touches, and those on the four edges.
Prints the coverage and the tiles that no draw has reached; exits 1 if a run folder holds no window or a
window can't be placed.
"""
import re
import sys

import klayout.db as db

def die_and_supply(path):
    """The die and the set of supply shapes (net, layer, shape type, points, via) of a DEF."""
    die = None
    shapes = set()
    units = 1000
    in_nets = False
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[0] / units, numbers[1] / units, numbers[2] / units, numbers[3] / units)
            elif line.startswith("SPECIALNETS"):
                in_nets = True
            elif line.startswith("END SPECIALNETS"):
                in_nets = False
            elif in_nets:
                fields = line.split()
                if fields and fields[0] == "-":
                    net = fields[1]
                    continue
                match = re.search(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE (\S+) ((?:\( \S+ \S+ \) ?)+)(\S*)", line)
                if match:
                    layer, width, kind, points, via = match.groups()
                    coordinates = tuple(re.findall(r"\( (\S+) (\S+) \)", points))
                    shapes.add((net, layer, int(width), kind, coordinates, via.rstrip(";")))
    if die is None:
        sys.exit(f"drc_windows: no DIEAREA in {path}")
    return die, shapes, units


def regions(shapes):
    """Supply shapes as one region per net and layer; a via counts as a 0.1 um square named by its via."""
    found = {}
    for net, layer, width, kind, coordinates, via in shapes:
        last_x = last_y = None
        points = []
        for x, y in coordinates:
            x = last_x if x == "*" else int(x)
            y = last_y if y == "*" else int(y)
            points.append((x, y))
            last_x, last_y = x, y
        if via:
            key = (net, via)
            x, y = points[0]
            box = db.Box(x - 50, y - 50, x + 50, y + 50)
        else:
            key = (net, layer)
            half = max(width, 1) // 2
            xs = [x for x, _ in points]
            ys = [y for _, y in points]
            box = db.Box(min(xs) - half, min(ys) - half, max(xs) + half, max(ys) + half)
        found.setdefault(key, db.Region()).insert(box)
    return found


def tiles_of_box(box, units, tile_width, tile_height, columns, rows):
    x0, x1 = box.left / units, box.right / units
    y0, y1 = box.bottom / units, box.top / units
    tiles = set()
    for column in range(max(0, int(x0 // tile_width)), min(columns - 1, int(x1 // tile_width)) + 1):
        for row in range(max(0, int(y0 // tile_height)), min(rows - 1, int(y1 // tile_height)) + 1):
            tiles.add((column, row))
    return tiles


def window_tile(path, tile_width, tile_height):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = top.dbbox()
    xs, ys = [], []
    for index in layout.layer_indexes():
        extent = top.dbbox_per_layer(index)
        if extent.empty() or extent.width() > die.width() / 2 or extent.height() > die.height() / 2:
            continue
        xs.append(extent.center().x)
        ys.append(extent.center().y)
    if not xs:
        sys.exit(f"drc_windows: {path} holds no layer clipped to its window")
    centre = db.DPoint(sorted(xs)[len(xs) // 2], sorted(ys)[len(ys) // 2])
    return int(centre.x // tile_width), int(centre.y // tile_height)


def main():
    if len(sys.argv) < 6:
        sys.exit(__doc__)
    start, final = sys.argv[1], sys.argv[2]
    columns, rows = int(sys.argv[3]), int(sys.argv[4])
    folders = sys.argv[5:]
    die, start_shapes, units = die_and_supply(start)
    final_die, final_shapes, _ = die_and_supply(final)
    if final_die != die:
        sys.exit(f"drc_windows: the die changed from {die} to {final_die}")
    tile_width = (die[2] - die[0]) / columns
    tile_height = (die[3] - die[1]) / rows

    start_regions = regions(start_shapes)
    final_regions = regions(final_shapes)
    grid_tiles = set()
    added = 0
    for key, region in final_regions.items():
        new = region.merged() - start_regions.get(key, db.Region()).merged()
        for polygon in new.each():
            added += 1
            grid_tiles |= tiles_of_box(polygon.bbox(), units, tile_width, tile_height, columns, rows)
    edge_tiles = {(c, r) for c in range(columns) for r in range(rows) if c in (0, columns - 1) or r in (0, rows - 1)}
    needed = grid_tiles | edge_tiles

    covered = set()
    import glob
    for folder in folders:
        windows = sorted(glob.glob(f"{folder}/window*.gds"))
        if not windows:
            sys.exit(f"drc_windows: no window in {folder}")
        drawn = {window_tile(path, tile_width, tile_height) for path in windows}
        covered |= drawn
        print(f"drc_windows: {folder}: {len(windows)} windows, {len(drawn)} tiles")
    print(f"drc_windows: {added} supply shapes added since the start, touching {len(grid_tiles)} of "
          f"{columns * rows} windows; {len(edge_tiles)} edge windows; {len(needed)} to cover")
    print(f"drc_windows: the draws cover {len(covered)} of {columns * rows} windows, {len(needed & covered)} of "
          f"the {len(needed)} to cover ({len(grid_tiles & covered)} of the grid's, {len(edge_tiles & covered)} of the edges')")
    missing = sorted(needed - covered, key=lambda tile: (tile[1], tile[0]))
    print(f"drc_windows: not covered: {len(missing)}: " + " ".join(f"({c},{r})" for c, r in missing))


if __name__ == "__main__":
    main()
