#!/usr/bin/env python3
"""Signal pins of the abstract LEF against the frozen pin table.

    check_pin_table.py ABSTRACT.lef PINS.tsv
"""

import re
import sys

from check_abstract import read_abstract

COLUMNS = ("name", "direction", "layer", "x", "y", "orientation", "x0", "y0", "x1", "y1")


def fail(message):
    sys.exit(f"check_pin_table: cannot check: {message}")


def read_table(path):
    """Die and rows of the table, each row's shape placed, in nanometres."""
    nanometres = lambda text: round(float(text) * 1000)
    die = None
    columns = None
    rows = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            found = re.fullmatch(r"# die (\S+) (\S+) (\S+) (\S+)", line)
            if found:
                die = tuple(nanometres(value) for value in found.groups())
            if not line or line.startswith("#"):
                continue
            fields = line.split("\t")
            if columns is None:
                columns = fields
                absent = [column for column in COLUMNS if column not in columns]
                if absent:
                    fail(f"{path} has no column {', '.join(absent)}")
                continue
            if len(fields) != len(columns):
                fail(f"{path}:{number}: {len(fields)} fields, not {len(columns)}")
            row = dict(zip(columns, fields))
            if row["orientation"] != "N":
                fail(f"{path}:{number}: orientation {row['orientation']}")
            if row["name"] in rows:
                fail(f"{path}:{number}: {row['name']} twice")
            x, y = nanometres(row["x"]), nanometres(row["y"])
            rows[row["name"]] = (row["direction"], row["layer"], x + nanometres(row["x0"]), y + nanometres(row["y0"]),
                                 x + nanometres(row["x1"]), y + nanometres(row["y1"]))
    if die is None or not rows:
        fail(f"{path} has no die line or no rows")
    return die, rows


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip())
    lef_path, table_path = sys.argv[1:]
    abstract = read_abstract(lef_path)
    die, rows = read_table(table_path)
    units = abstract["units"]
    if units != 1000:
        fail(f"{lef_path} has {units} units per um; the table is in nm")
    failures = []

    # The abstract's origin is the die's lower left corner
    size = tuple(round(value * units) for value in abstract["size"])
    if size != (die[2] - die[0], die[3] - die[1]):
        failures.append(f"size {size[0]} x {size[1]} nm against the table's die {die[2] - die[0]} x {die[3] - die[1]} nm")

    pins = {}
    for name, pin in abstract["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        shapes = [(shape[0],) + tuple(round(value * units) + die[index % 2] for index, value in enumerate(shape[1:]))
                  for port in pin["ports"] for shape in port]
        pins[name] = (pin["direction"], shapes)

    for name in sorted(set(pins) | set(rows)):
        if name not in rows:
            failures.append(f"pin {name} is in the abstract and not in the table")
            continue
        if name not in pins:
            failures.append(f"pin {name} is in the table and not in the abstract")
            continue
        direction, shapes = pins[name]
        wanted = rows[name]
        if direction != wanted[0]:
            failures.append(f"pin {name} direction {direction}, table {wanted[0]}")
        if shapes != [wanted[1:]]:
            failures.append(f"pin {name} shapes {shapes}, table {[wanted[1:]]} (nm)")

    for failure in failures[:40]:
        print(f"check_pin_table: FAIL {failure}")
    if len(failures) > 40:
        print(f"check_pin_table: FAIL {len(failures) - 40} more differences")
    print(f"check_pin_table: {len(pins)} signal pins in {lef_path}, {len(rows)} rows in {table_path},"
          f" {len(failures)} differences")
    print(f"check_pin_table: {'PASS' if not failures else 'FAIL'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
