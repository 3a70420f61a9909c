#!/usr/bin/env python3
"""Drop map of one workload: VDD on the left, VSS on the right, as a palette PNG.

Usage: ir_map.py VDD.csv VSS.csv SOURCES.toml MACROS.rpt SUPPLY_V LIMIT_PCT OUT.png

The CSV files hold the voltage at every instance's supply pin (the grid solver's voltage files).
Each square micron, drawn as two by two pixels, shows the largest drop of the pins inside it, from
dark blue at 0 to red at LIMIT_PCT of the supply; a drop over the limit is magenta. A square
without pins takes the largest drop of its neighbours. Macros are filled with the
drop at their own pin and outlined in black. The rail's feed points from SOURCES.toml are white
dots, and the worst pin is ringed in black. A colour bar runs along the bottom.
"""
import csv
import struct
import sys
import tomllib
import zlib

PIXELS_PER_UM = 2
GAP = 16
BAR = 12
LEVELS = 64
WHITE, BLACK, GREY, MAGENTA = LEVELS, LEVELS + 1, LEVELS + 2, LEVELS + 3

# Blue, cyan, green, yellow, red
STOPS = [(0.0, (16, 32, 128)), (0.25, (0, 170, 220)), (0.5, (40, 180, 60)), (0.75, (240, 220, 0)),
         (1.0, (210, 20, 20))]


def colour(fraction):
    for (start, low), (end, high) in zip(STOPS, STOPS[1:]):
        if fraction <= end:
            weight = (fraction - start) / (end - start)
            return tuple(round(a + (b - a) * weight) for a, b in zip(low, high))
    return STOPS[-1][1]


def read_drops(path, net, supply):
    drops = []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            try:
                volts = float(row["Voltage"])
                drops.append((row["Instance"], float(row["X location"]), float(row["Y location"]),
                              supply - volts if net == "VDD" else volts))
            except (KeyError, TypeError, ValueError):
                sys.exit(f"ir_map: unparsed line in {path}: {row}")
    if not drops:
        sys.exit(f"ir_map: {path} has no pin voltages")
    return drops


def read_macros(path):
    macros = []
    with open(path) as handle:
        header = handle.readline().split()
        if header[:6] != ["macro", "orient", "x", "y", "width", "height"]:
            sys.exit(f"ir_map: {path} is not a macro report")
        for line in handle:
            fields = line.split()
            try:
                macros.append((fields[0].replace("/", "."), *map(float, fields[2:6])))
            except (IndexError, ValueError):
                break
    if not macros:
        sys.exit(f"ir_map: {path} lists no macro")
    return macros


def panel(drops, points, macros, width_um, height_um, limit_volts):
    columns, rows = int(width_um) + 1, int(height_um) + 1
    squares = [None] * (columns * rows)
    by_name = {}
    for name, x, y, drop in drops:
        by_name[name] = drop
        index = min(rows - 1, int(height_um - y)) * columns + min(columns - 1, int(x))
        if squares[index] is None or drop > squares[index]:
            squares[index] = drop

    # Squares between rails or under halos borrow from their neighbours
    filled = list(squares)
    for row in range(rows):
        for column in range(columns):
            if squares[row * columns + column] is None:
                near = [squares[r * columns + c] for r in range(row - 1, row + 2) for c in range(column - 1, column + 2)
                        if 0 <= r < rows and 0 <= c < columns and squares[r * columns + c] is not None]
                filled[row * columns + column] = max(near) if near else None

    def level(drop):
        if drop > limit_volts:
            return MAGENTA
        return min(LEVELS - 1, int(drop / limit_volts * LEVELS))

    width, height = columns * PIXELS_PER_UM, rows * PIXELS_PER_UM
    image = [GREY] * (width * height)
    for row in range(height):
        for column in range(width):
            value = filled[(row // PIXELS_PER_UM) * columns + column // PIXELS_PER_UM]
            if value is not None:
                image[row * width + column] = level(value)

    for name, x, y, macro_width, macro_height in macros:
        drop = by_name.get(f"{name}.u_macro", by_name.get(name))
        left, right = int(x * PIXELS_PER_UM), min(width - 1, int((x + macro_width) * PIXELS_PER_UM))
        top = max(0, int((height_um - y - macro_height) * PIXELS_PER_UM))
        bottom = min(height - 1, int((height_um - y) * PIXELS_PER_UM))
        for row in range(top, bottom + 1):
            for column in range(left, right + 1):
                edge = row in (top, bottom) or column in (left, right)
                image[row * width + column] = BLACK if edge else (GREY if drop is None else level(drop))

    for x, y in points:
        column, row = int(x * PIXELS_PER_UM), int((height_um - y) * PIXELS_PER_UM)
        for dy in (-1, 0, 1):
            for dx in (-1, 0, 1):
                if 0 <= row + dy < height and 0 <= column + dx < width:
                    image[(row + dy) * width + column + dx] = WHITE

    name, x, y, drop = max(drops, key=lambda item: item[3])
    column, row = int(x * PIXELS_PER_UM), int((height_um - y) * PIXELS_PER_UM)
    for dy in range(-5, 6):
        for dx in range(-5, 6):
            if 16 <= dx * dx + dy * dy <= 25 and 0 <= row + dy < height and 0 <= column + dx < width:
                image[(row + dy) * width + column + dx] = BLACK
    return image, width, height


def main():
    if len(sys.argv) != 8:
        sys.exit(__doc__)
    vdd_path, vss_path, sources_path, macros_path = sys.argv[1:5]
    supply, limit_pct, out = float(sys.argv[5]), float(sys.argv[6]), sys.argv[7]
    limit_volts = supply * limit_pct / 100

    with open(sources_path, "rb") as handle:
        sources = tomllib.load(handle).get("power", {}).get("sources", {})
    macros = read_macros(macros_path)
    drops = {"VDD": read_drops(vdd_path, "VDD", supply), "VSS": read_drops(vss_path, "VSS", supply)}
    width_um = max(x for rail in drops.values() for _, x, _, _ in rail)
    height_um = max(y for rail in drops.values() for _, _, y, _ in rail)

    panels = []
    for net in ("VDD", "VSS"):
        points = [(float(point[1]), float(point[2])) for point in sources.get(net, [])]
        if not points:
            sys.exit(f"ir_map: no feed points for {net} in {sources_path}")
        panels.append(panel(drops[net], points, macros, width_um, height_um, limit_volts))
        worst = max(drops[net], key=lambda item: item[3])
        print(f"ir_map: {net} worst {worst[3] * 1e3:.2f} mV ({100 * worst[3] / supply:.3f}%) at {worst[0]} "
              f"({worst[1]:.2f}, {worst[2]:.2f})")

    panel_width, panel_height = panels[0][1], panels[0][2]
    width = 2 * panel_width + GAP
    height = panel_height + GAP // 2 + BAR
    rows = bytearray()
    for row in range(height):
        rows.append(0)
        if row < panel_height:
            left = panels[0][0][row * panel_width:(row + 1) * panel_width]
            right = panels[1][0][row * panel_width:(row + 1) * panel_width]
            rows.extend(left + [WHITE] * GAP + right)
        elif row < panel_height + GAP // 2:
            rows.extend([WHITE] * width)
        else:
            rows.extend(min(LEVELS - 1, column * LEVELS // width) for column in range(width))

    palette = bytearray()
    for index in range(LEVELS):
        palette.extend(colour((index + 0.5) / LEVELS))
    palette.extend((255, 255, 255, 0, 0, 0, 160, 160, 160, 230, 0, 230))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(out, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        handle.write(chunk(b"PLTE", bytes(palette)))
        handle.write(chunk(b"IDAT", zlib.compress(bytes(rows), 9)))
        handle.write(chunk(b"IEND", b""))
    print(f"ir_map: wrote {out}, {width} x {height}, red at {limit_pct}% ({limit_volts * 1e3:.1f} mV)")


if __name__ == "__main__":
    main()
