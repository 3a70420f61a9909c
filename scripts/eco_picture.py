#!/usr/bin/env python3
"""Map of the ECO's cells on the die, as a palette PNG.

Usage: eco_picture.py CHANGES.rpt ROUTE_CHANGES.rpt MACROS.rpt SCAN_PLAN.rpt WIDTH_UM HEIGHT_UM OUT.png

Macros are grey, the scan groups' slice edges are dotted lines, and each cell of the change logs is a
dot: new gates, flops and repair buffers red, removed cells blue, sinks moved to another group's tree
green. Fill and decap are left out.
"""
import re
import struct
import sys
import zlib

PIXELS_PER_UM = 4
BLACK, WHITE, GREY, RED, BLUE, GREEN, LINE = range(7)
PALETTE = [(0, 0, 0), (255, 255, 255), (190, 190, 190), (220, 30, 30), (30, 60, 220), (20, 160, 40), (90, 90, 90)]


def read_cells(path, dbu):
    cells = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#") or words[0] in ("rerouted", "fill", "fill_removed"):
                continue
            if words[0] not in ("added", "removed", "sink_moved") or len(words) < 5:
                sys.exit(f"eco_picture: {path}:{number}: unexpected line: {line.rstrip()}")
            x, y = float(words[3]), float(words[4])
            if dbu:
                x, y = x / 1000, y / 1000
            cells.append((words[0], x, y))
    return cells


def read_macros(path):
    macros = []
    with open(path) as handle:
        if handle.readline().split()[:6] != ["macro", "orient", "x", "y", "width", "height"]:
            sys.exit(f"eco_picture: {path} is not a macro report")
        for line in handle:
            fields = line.split()
            try:
                macros.append(tuple(map(float, fields[2:6])))
            except (IndexError, ValueError):
                break
    if not macros:
        sys.exit(f"eco_picture: {path} lists no macro")
    return macros


def read_edges(path):
    with open(path) as handle:
        for line in handle:
            match = re.search(r"slice edges at x = ([\d. ]+) um", line)
            if match:
                return [float(value) for value in match.group(1).split()]
    sys.exit(f"eco_picture: {path} gives no slice edges")


def main():
    if len(sys.argv) != 8:
        sys.exit(__doc__)
    changes, route_changes, macros_path, plan, width_um, height_um, out = sys.argv[1:]
    width, height = int(float(width_um) * PIXELS_PER_UM), int(float(height_um) * PIXELS_PER_UM)
    image = [[WHITE] * width for _ in range(height)]

    def put(x_um, y_um, value):
        column, row = int(x_um * PIXELS_PER_UM), height - 1 - int(y_um * PIXELS_PER_UM)
        if 0 <= column < width and 0 <= row < height:
            image[row][column] = value

    for x, y, w, h in read_macros(macros_path):
        for row in range(int(y * PIXELS_PER_UM), int((y + h) * PIXELS_PER_UM)):
            for column in range(int(x * PIXELS_PER_UM), int((x + w) * PIXELS_PER_UM)):
                put(column / PIXELS_PER_UM, row / PIXELS_PER_UM, GREY)
    for edge in read_edges(plan)[:-1]:
        for row in range(0, height, 6):
            for step in range(3):
                put(edge, (row + step) / PIXELS_PER_UM, LINE)
    cells = read_cells(changes, False) + read_cells(route_changes, True)
    colours = {"added": RED, "removed": BLUE, "sink_moved": GREEN}
    for kind in ("added", "removed", "sink_moved"):
        for cell_kind, x, y in cells:
            if cell_kind != kind:
                continue
            for dx in range(-3, 4):
                for dy in range(-3, 4):
                    if dx * dx + dy * dy <= 9:
                        put(x + dx / PIXELS_PER_UM, y + dy / PIXELS_PER_UM, colours[kind])
    for column in range(width):
        image[0][column] = image[height - 1][column] = BLACK
    for row in range(height):
        image[row][0] = image[row][width - 1] = BLACK

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    rows = b"".join(b"\x00" + bytes(row) for row in image)
    with open(out, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        handle.write(chunk(b"PLTE", b"".join(bytes(colour) for colour in PALETTE)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))
    counts = {kind: sum(1 for cell in cells if cell[0] == kind) for kind in colours}
    print(f"eco_picture: {counts['added']} added, {counts['removed']} removed, {counts['sink_moved']} moved sinks, wrote {out}")


if __name__ == "__main__":
    main()
