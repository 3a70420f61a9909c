#!/usr/bin/env python3
"""Which of the die's windows sign-off's sampled DRC runs have covered.

Usage: drc_windows.py START.def FINAL.def COLUMNS ROWS DRC_DIR...
       drc_windows.py --eco CHANGES ROUTE_CHANGES START.def FINAL.def COLUMNS ROWS DRC_DIR...

Sign-off's DRC on ASAP7 runs the deck on a draw of the die's windows (COLUMNS x ROWS equal tiles), one
windowN.gds each. A window's tile is read from the centre of its largest layer extent that stays within
the tile and 1 um around it, and a draw's windows must fall in as many tiles. The windows that must be
covered are those that a supply shape added since START.def touches, and those on the four edges.

With --eco, FINAL.def is an ECO on START.def, and the windows to cover are those that hold a cell the ECO
added, moved or resized (ECO fill included), a wire or via of a net it rerouted, or a supply shape added
since START.def. CHANGES is the ECO's cell log (added, removed, fill_removed, sink_moved, in um) and
ROUTE_CHANGES its routing log (rerouted nets, and cells against the routing input in DBU). Every wire and
via of a rerouted net in FINAL.def counts, grown by 0.1 um on each side, more than any layer's half width
or a via's enclosure. The edge windows are not added, since the ECO keeps the pins, the outline and the M9
straps, and every other change is in the logs. The logs are held to the DEFs: a component placed in
FINAL.def other than in START.def, or a net whose wiring differs, that the logs do not name, is an error.
Cell sizes come from the kit's LEF files in $FLOW_HOME/platforms/asap7/lef.

Prints the coverage and the tiles that no draw has reached; exits 1 if a run folder holds no window, a
window can't be placed, two windows of a draw fall in one tile, a log line can't be read, or the logs
miss a change that the DEFs show.
"""
import glob
import hashlib
import os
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
    # shapes that touch the window are kept whole, and over a macro the cells' layers hold only a sliver
    widest = None
    for index in layout.layer_indexes():
        extent = top.dbbox_per_layer(index)
        if extent.empty() or extent.width() > tile_width + 2 or extent.height() > tile_height + 2:
            continue
        if widest is None or extent.area() > widest.area():
            widest = extent
    if widest is None:
        sys.exit(f"drc_windows: {path} holds no layer clipped to its window")
    centre = widest.center()
    return int(centre.x // tile_width), int(centre.y // tile_height)


def cell_sizes(folder):
    """Width and height in um of each macro of the LEF files in a folder."""
    sizes = {}
    paths = sorted(glob.glob(os.path.join(folder, "*.lef")))
    if not paths:
        sys.exit(f"drc_windows: no LEF file in {folder}")
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if fields[:1] == ["MACRO"]:
                    macro = fields[1]
                elif macro and fields[:1] == ["SIZE"]:
                    sizes[macro] = (float(fields[1]), float(fields[3]))
                elif fields[:2] == ["END", macro]:
                    macro = None
    return sizes


def components(path):
    """Master, origin (DBU) and orientation of each component of a DEF."""
    found = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return found
            elif inside:
                match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ", line)
                if not match:
                    sys.exit(f"drc_windows: {path}: can't read the component line: {line.strip()}")
                name, master, x, y, orientation = match.groups()
                found[name] = (master, int(x), int(y), orientation)
    sys.exit(f"drc_windows: no COMPONENTS section in {path}")


def wiring(path, wanted):
    """A digest of each net's wiring in a DEF, and the wiring lines of the wanted nets."""
    digests = {}
    lines = {}
    inside = routed = False
    name = None
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = line.startswith("NETS")
                continue
            if line.startswith("END NETS"):
                return digests, lines
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1]
                routed = False
            elif text.startswith("+ ROUTED"):
                routed = True
                digests[name] = hashlib.md5()
                if name in wanted:
                    lines[name] = []
            if routed:
                digests[name].update(text.encode())
                if name in wanted:
                    lines[name].append(text)
                if text.endswith(";"):
                    routed = False
    sys.exit(f"drc_windows: no NETS section in {path}")


def wire_boxes(name, lines, growth):
    """Boxes of a net's wires, vias and patches, each grown by growth DBU on every side."""
    tokens = " ".join(lines).replace(";", " ").split()
    boxes = []
    last = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "+" and tokens[index + 1] == "ROUTED" or token == "NEW":
            index += 3 if token == "+" else 2
            last = None
        elif token == "+":
            break
        elif token == "TAPER":
            index += 1
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if len(values) not in (2, 3) or (last is None and "*" in values[:2]):
                sys.exit(f"drc_windows: net {name}: can't read the point ( {' '.join(values)} )")
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            start = last or (x, y)
            boxes.append(db.Box(min(x, start[0]) - growth, min(y, start[1]) - growth,
                                max(x, start[0]) + growth, max(y, start[1]) + growth))
            last = (x, y)
            index = close + 1
        elif token == "RECT" and last is not None and tokens[index + 1] == "(" and tokens[index + 6] == ")":
            left, bottom, right, top = (int(value) for value in tokens[index + 2:index + 6])
            boxes.append(db.Box(last[0] + left - growth, last[1] + bottom - growth,
                                last[0] + right + growth, last[1] + top + growth))
            index += 7
        elif last is not None and re.fullmatch(r"[A-Za-z]\w*", token):
            index += 1
        else:
            sys.exit(f"drc_windows: net {name}: can't read its wiring at '{token}'")
    return boxes


def cell_log(path):
    """Rows of the ECO's cell log: kind, instance, master, x and y in um."""
    rows = []
    number = r"-?\d+(?:\.\d+)?"
    with open(path) as handle:
        for count, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            match = re.fullmatch(rf"(added|removed|fill_removed|sink_moved)\s+(\S+)\s+(\S+)\s+({number})\s+({number})\s*", line)
            if not match:
                sys.exit(f"drc_windows: {path}:{count}: can't read: {line.strip()}")
            rows.append(match.groups())
    return rows


def route_log(path):
    """The rerouted nets, and the cells (kind, instance) against the routing input, of the ECO's routing log."""
    nets = set()
    cells = []
    with open(path) as handle:
        for count, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            match = re.fullmatch(r"rerouted (\S+) (touched|neighbour) [A-Z]+\s*", line)
            if match:
                nets.add(match.group(1))
                continue
            match = re.fullmatch(r"(fill|added|resized|moved|removed) (\S+) (\S+) (-?\d+) (-?\d+) [NSEWF]{1,2}( \S+)?\s*", line)
            if not match:
                sys.exit(f"drc_windows: {path}:{count}: can't read: {line.strip()}")
            cells.append((match.group(1), match.group(2)))
    return nets, cells


def drawn_tiles(folders, tile_width, tile_height):
    covered = set()
    for folder in folders:
        windows = sorted(glob.glob(f"{folder}/window*.gds"))
        if not windows:
            sys.exit(f"drc_windows: no window in {folder}")
        drawn = {window_tile(path, tile_width, tile_height) for path in windows}
        if len(drawn) != len(windows):
            sys.exit(f"drc_windows: {folder}: {len(windows)} windows fall in only {len(drawn)} tiles")
        covered |= drawn
        print(f"drc_windows: {folder}: {len(windows)} windows, {len(drawn)} tiles")
    return covered


def supply_added(start, final):
    """The die, the DEF units and the supply shapes added from START.def to FINAL.def."""
    die, start_shapes, units = die_and_supply(start)
    final_die, final_shapes, _ = die_and_supply(final)
    if final_die != die:
        sys.exit(f"drc_windows: the die changed from {die} to {final_die}")
    start_regions = regions(start_shapes)
    polygons = []
    for key, region in regions(final_shapes).items():
        new = region.merged() - start_regions.get(key, db.Region()).merged()
        polygons.extend(new.each())
    return die, units, polygons


def print_missing(needed, covered):
    missing = sorted(needed - covered, key=lambda tile: (tile[1], tile[0]))
    print(f"drc_windows: not covered: {len(missing)}: " + " ".join(f"({c},{r})" for c, r in missing))


def eco_tiles(changes, route_changes, start, final, units, grid):
    """Tiles of the cells that the ECO added, moved or resized, and of its rerouted nets' wiring."""
    logged = cell_log(changes)
    nets, route_cells = route_log(route_changes)
    removed = {name for kind, name in route_cells if kind == "removed"}
    placed = {name for kind, name, *_ in logged if kind in ("added", "sink_moved")}
    placed |= {name for kind, name in route_cells if kind != "removed"}
    placed -= removed

    start_cells = components(start)
    final_cells = components(final)
    unlogged = sorted(name for name, value in final_cells.items() if start_cells.get(name) != value and name not in placed)
    if unlogged:
        sys.exit(f"drc_windows: {len(unlogged)} components placed other than in {start} are in neither log: "
                 + " ".join(unlogged[:5]))
    if "FLOW_HOME" not in os.environ:
        sys.exit("drc_windows: FLOW_HOME is not set, so the kit's LEF files can't be found")
    sizes = cell_sizes(os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef"))
    cell_tiles = set()
    fill = 0
    for name in placed:
        if name not in final_cells:
            sys.exit(f"drc_windows: {name} of the logs is not in {final}")
        master, x, y, orientation = final_cells[name]
        if master not in sizes:
            sys.exit(f"drc_windows: no LEF size of {master}")
        width, height = (round(size * units) for size in sizes[master])
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        fill += master.startswith(("FILLER", "DECAP"))
        # abutting cells end on a tile's edge, which is not the next tile's
        cell_tiles |= tiles_of_box(db.Box(x, y, x + width - 1, y + height - 1), units, *grid)

    start_digests, _ = wiring(start, set())
    final_digests, lines = wiring(final, nets)
    changed = {name for name, digest in final_digests.items()
               if digest.hexdigest() != start_digests.get(name, hashlib.md5()).hexdigest()}
    unlisted = sorted(changed - nets)
    if unlisted:
        sys.exit(f"drc_windows: {len(unlisted)} nets whose wiring differs from {start} are not in the routing log: "
                 + " ".join(unlisted[:5]))
    absent = sorted(name for name in nets if name not in lines)
    if absent:
        sys.exit(f"drc_windows: {len(absent)} rerouted nets have no wiring in {final}: " + " ".join(absent[:5]))
    net_tiles = set()
    pieces = 0
    for name in nets:
        boxes = wire_boxes(name, lines[name], round(0.1 * units))
        pieces += len(boxes)
        for box in boxes:
            net_tiles |= tiles_of_box(box, units, *grid)
    print(f"drc_windows: {len(placed)} cells added, moved or resized ({fill} of them fill or decap), in "
          f"{len(cell_tiles)} windows; {len(nets)} nets rerouted ({pieces} wires and vias), in {len(net_tiles)} windows")
    return cell_tiles, net_tiles


def main():
    eco = sys.argv[1:2] == ["--eco"]
    arguments = sys.argv[4:] if eco else sys.argv[1:]
    if len(arguments) < 5:
        sys.exit(__doc__)
    start, final = arguments[0], arguments[1]
    columns, rows = int(arguments[2]), int(arguments[3])
    folders = arguments[4:]
    die, units, polygons = supply_added(start, final)
    tile_width = (die[2] - die[0]) / columns
    tile_height = (die[3] - die[1]) / rows
    grid = (tile_width, tile_height, columns, rows)
    grid_tiles = set()
    for polygon in polygons:
        grid_tiles |= tiles_of_box(polygon.bbox(), units, *grid)
    edge_tiles = {(c, r) for c in range(columns) for r in range(rows) if c in (0, columns - 1) or r in (0, rows - 1)}

    if eco:
        cell_tiles, net_tiles = eco_tiles(sys.argv[2], sys.argv[3], start, final, units, grid)
        needed = cell_tiles | net_tiles | grid_tiles
        covered = drawn_tiles(folders, tile_width, tile_height)
        print(f"drc_windows: {len(polygons)} supply shapes added since the start, touching {len(grid_tiles)} windows; "
              f"{len(needed)} of {columns * rows} windows to cover, {len(needed & edge_tiles)} of them on the edges")
        print(f"drc_windows: the draws cover {len(covered)} of {columns * rows} windows, {len(needed & covered)} of "
              f"the {len(needed)} to cover ({len(cell_tiles & covered)} of the cells' {len(cell_tiles)}, "
              f"{len(net_tiles & covered)} of the nets' {len(net_tiles)})")
        print_missing(needed, covered)
        return

    needed = grid_tiles | edge_tiles
    covered = drawn_tiles(folders, tile_width, tile_height)
    print(f"drc_windows: {len(polygons)} supply shapes added since the start, touching {len(grid_tiles)} of "
          f"{columns * rows} windows; {len(edge_tiles)} edge windows; {len(needed)} to cover")
    print(f"drc_windows: the draws cover {len(covered)} of {columns * rows} windows, {len(needed & covered)} of "
          f"the {len(needed)} to cover ({len(grid_tiles & covered)} of the grid's, {len(edge_tiles & covered)} of the edges')")
    print_missing(needed, covered)


if __name__ == "__main__":
    main()
