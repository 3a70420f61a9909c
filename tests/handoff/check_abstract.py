#!/usr/bin/env python3
"""Abstract LEF against the routed layout.

    check_abstract.py ABSTRACT.lef LAYOUT.def TOP_SIGNAL_LAYER SUPPLY_LAYER KIT.lef...
"""

import re
import sys

import klayout.db as kdb


def fail(message):
    sys.exit(f"check_abstract: cannot check: {message}")


def lef_tokens(path):
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0]
            for token in re.findall(r'"[^"]*"|;|[^\s;]+', line):
                yield number, token


def read_abstract(path):
    """The subset of LEF that an abstract holds; anything else is an error."""
    tokens = list(lef_tokens(path))
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            fail(f"{path} ends early")
        position += 1
        return tokens[position - 1]

    def statement():
        words = []
        while True:
            number, token = take()
            if token == ";":
                return words
            words.append(token)

    abstract = {"pins": {}, "obstructions": {}, "units": None, "size": None, "macros": 0}
    while position < len(tokens):
        number, word = take()
        if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
            statement()
        elif word == "UNITS":
            while True:
                number, token = take()
                if token == "END":
                    take()
                    break
                if token == "DATABASE":
                    words = statement()
                    abstract["units"] = int(words[1])
                else:
                    fail(f"{path}:{number}: unexpected {token} in UNITS")
        elif word == "MACRO":
            number, name = take()
            abstract["name"] = name
            abstract["macros"] += 1
            while True:
                number, token = take()
                if token == "END":
                    number, end = take()
                    if end != name:
                        fail(f"{path}:{number}: END {end} inside MACRO {name}")
                    break
                if token in ("CLASS", "FOREIGN", "SYMMETRY"):
                    statement()
                elif token == "ORIGIN":
                    words = statement()
                    if [float(value) for value in words] != [0.0, 0.0]:
                        fail(f"{path}:{number}: ORIGIN {' '.join(words)}")
                elif token == "SIZE":
                    words = statement()
                    if len(words) != 3 or words[1] != "BY":
                        fail(f"{path}:{number}: SIZE {' '.join(words)}")
                    abstract["size"] = (float(words[0]), float(words[2]))
                elif token == "PIN":
                    read_pin(path, take, statement, abstract)
                elif token == "OBS":
                    layer = None
                    while True:
                        number, token = take()
                        if token == "END":
                            break
                        words = statement()
                        if token == "LAYER":
                            layer = words[0]
                            abstract["obstructions"].setdefault(layer, [])
                        elif token == "RECT" and layer and len(words) == 4:
                            abstract["obstructions"][layer].append(tuple(float(value) for value in words))
                        else:
                            fail(f"{path}:{number}: unexpected {token} in OBS")
                else:
                    fail(f"{path}:{number}: unexpected {token} in MACRO")
        elif word == "END":
            number, token = take()
            if token != "LIBRARY":
                fail(f"{path}:{number}: END {token}")
        else:
            fail(f"{path}:{number}: unexpected {word}")
    if abstract["macros"] != 1 or abstract["units"] is None or abstract["size"] is None:
        fail(f"{path} needs one MACRO with UNITS and SIZE")
    return abstract


def read_pin(path, take, statement, abstract):
    number, name = take()
    pin = {"direction": None, "use": None, "ports": []}
    while True:
        number, token = take()
        if token == "END":
            number, end = take()
            if end != name:
                fail(f"{path}:{number}: END {end} inside PIN {name}")
            break
        if token in ("DIRECTION", "USE"):
            pin[token.lower()] = statement()[0]
        elif token.startswith("ANTENNA"):
            statement()
        elif token == "PORT":
            shapes = []
            layer = None
            while True:
                number, token = take()
                if token == "END":
                    break
                words = statement()
                if token == "LAYER":
                    layer = words[0]
                elif token == "RECT" and layer and len(words) == 4:
                    shapes.append((layer,) + tuple(float(value) for value in words))
                else:
                    fail(f"{path}:{number}: unexpected {token} in PORT of {name}")
            pin["ports"].append(shapes)
        else:
            fail(f"{path}:{number}: unexpected {token} in PIN {name}")
    if name in abstract["pins"]:
        fail(f"{path}: PIN {name} twice")
    abstract["pins"][name] = pin


ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_layout_pins(path):
    """Die, units and pins of the DEF, each pin's shapes placed."""
    layout = {"pins": {}}
    with open(path) as handle:
        text = handle.read()
    found = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not (found and die and section):
        fail(f"{path} lacks UNITS, a rectangular DIEAREA or PINS")
    layout["units"] = int(found.group(1))
    layout["die"] = tuple(int(value) for value in die.groups())
    for entry in section.group(1).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-":
            fail(f"unparsed pin in {path}: {entry.strip()[:80]}")
        name = words[1]
        pin = {"direction": None, "use": None, "ports": []}
        shapes = []
        index = 2
        while index < len(words):
            word = words[index]
            if word == "+":
                index += 1
                continue
            if word in ("NET", "DIRECTION", "USE"):
                if word != "NET":
                    pin[word.lower()] = words[index + 1]
                index += 2
            elif word == "SPECIAL":
                index += 1
            elif word == "PORT":
                if shapes:
                    fail(f"pin {name} of {path} has a port without a place")
                index += 1
            elif word == "LAYER":
                layer = words[index + 1]
                coordinates = [int(value) for value in words[index + 2:index + 10] if value not in "()"]
                if len(coordinates) != 4:
                    fail(f"unparsed shape of pin {name} in {path}")
                shapes.append((layer, *coordinates))
                index += 10
            elif word in ("FIXED", "PLACED", "COVER"):
                x, y, orientation = int(words[index + 2]), int(words[index + 3]), words[index + 5]
                if orientation not in ORIENT:
                    fail(f"orientation {orientation} of pin {name} in {path}")
                placed = []
                for layer, x1, y1, x2, y2 in shapes:
                    corners = [ORIENT[orientation](*point) for point in ((x1, y1), (x2, y2))]
                    xs = sorted(x + corner[0] for corner in corners)
                    ys = sorted(y + corner[1] for corner in corners)
                    placed.append((layer, xs[0], ys[0], xs[1], ys[1]))
                pin["ports"].append(placed)
                shapes = []
                index += 6
            else:
                fail(f"unparsed pin {name} in {path} at {word}")
        if shapes:
            fail(f"pin {name} of {path} has shapes without a place")
        layout["pins"][name] = pin
    return layout


def side(rect, die):
    layer, x1, y1, x2, y2 = rect
    sides = ""
    sides += "W" if x1 <= die[0] else ""
    sides += "E" if x2 >= die[2] else ""
    sides += "S" if y1 <= die[1] else ""
    sides += "N" if y2 >= die[3] else ""
    return sides or "inside"


def main():
    if len(sys.argv) < 6:
        sys.exit(__doc__.strip())
    lef_path, def_path, top_layer, supply_layer = sys.argv[1:5]
    kit_lefs = sys.argv[5:]
    abstract = read_abstract(lef_path)
    layout = read_layout_pins(def_path)
    failures = []

    # Abstract coordinates in database units from the die's corner
    units = abstract["units"]
    if units != layout["units"]:
        failures.append(f"units {units} against the DEF's {layout['units']}")
    die = layout["die"]
    scale = lambda value: round(value * units)
    shift = lambda shape: (shape[0], scale(shape[1]) + die[0], scale(shape[2]) + die[1],
                           scale(shape[3]) + die[0], scale(shape[4]) + die[1])

    width, height = (scale(value) for value in abstract["size"])
    if (width, height) != (die[2] - die[0], die[3] - die[1]):
        failures.append(f"size {width} x {height} against the die's {die[2] - die[0]} x {die[3] - die[1]}")
    print(f"check_abstract: size {abstract['size'][0]} x {abstract['size'][1]} um, die"
          f" {(die[2] - die[0]) / units} x {(die[3] - die[1]) / units} um")

    # Pins on the DEF's side, layer and position; supply pins as the DEF's shapes on the supply layer
    names = set(abstract["pins"]) | set(layout["pins"])
    sides = {}
    layers = {}
    supplies = 0
    for name in sorted(names):
        if name not in abstract["pins"] or name not in layout["pins"]:
            failures.append(f"pin {name} only in the {'abstract' if name in abstract['pins'] else 'layout'}")
            continue
        mine, theirs = abstract["pins"][name], layout["pins"][name]
        for key in ("direction", "use"):
            if mine[key] != theirs[key]:
                failures.append(f"pin {name} {key} {mine[key]} against the layout's {theirs[key]}")
        placed = sorted(shift(shape) for port in mine["ports"] for shape in port)
        if theirs["use"] in ("POWER", "GROUND"):
            wanted = sorted(shape for port in theirs["ports"] for shape in port if shape[0] == supply_layer)
            supplies += 1
        else:
            wanted = sorted(shape for port in theirs["ports"] for shape in port)
        if placed != wanted:
            extra = [shape for shape in placed if shape not in wanted]
            missing = [shape for shape in wanted if shape not in placed]
            failures.append(f"pin {name} shapes differ: abstract has {extra[:2]} that the layout lacks,"
                            f" layout has {missing[:2]} that the abstract lacks")
            continue
        if theirs["use"] in ("POWER", "GROUND"):
            continue
        for shape in placed:
            edge = side(shape, die)
            sides[edge] = sides.get(edge, 0) + 1
            layers[shape[0]] = layers.get(shape[0], 0) + 1
    signal_pins = len(names) - supplies
    print(f"check_abstract: {len(abstract['pins'])} pins in the abstract, {len(layout['pins'])} in the layout;"
          f" signal pin shapes by side {dict(sorted(sides.items()))}, by layer {dict(sorted(layers.items()))};"
          f" {supplies} supply pins on {supply_layer}")
    if sides.get("inside"):
        failures.append(f"{sides['inside']} signal pin shapes touch no edge of the die")

    # Every shape up to the top signal layer, wires, vias and the cells' own, lies under the
    # obstruction of its layer; above it, under an obstruction or a pin
    options = kdb.LoadLayoutOptions()
    options.lefdef_config.lef_files = kit_lefs
    options.lefdef_config.read_lef_with_def = False
    layout_db = kdb.Layout()
    layout_db.read(def_path, options)
    if round(1 / layout_db.dbu) != units:
        failures.append(f"the layout reads at {1 / layout_db.dbu} units per um")
    routing = [name for name in abstract["obstructions"]]
    top_index = routing.index(top_layer) if top_layer in routing else None
    if top_index is None:
        failures.append(f"no obstruction on {top_layer}")
        top_index = len(routing) - 1
    for position, layer in enumerate(routing):
        cover = kdb.Region()
        for rect in abstract["obstructions"][layer]:
            _, x1, y1, x2, y2 = shift((layer,) + rect)
            cover.insert(kdb.Box(x1, y1, x2, y2))
        if position > top_index:
            for pin in abstract["pins"].values():
                for port in pin["ports"]:
                    for shape in port:
                        if shape[0] == layer:
                            _, x1, y1, x2, y2 = shift(shape)
                            cover.insert(kdb.Box(x1, y1, x2, y2))
        shapes = kdb.Region()
        for index in layout_db.layer_indexes():
            info = layout_db.get_info(index)
            if info.name == layer or (info.name.startswith(layer + ".") and not info.name.endswith("LABEL")):
                shapes.insert(layout_db.top_cell().begin_shapes_rec(index))
        outside = shapes - cover
        by = "its obstruction" if position <= top_index else "its obstruction and the pins"
        print(f"check_abstract: {layer}: {shapes.count()} shapes, {outside.count()} outside {by}")
        if not outside.is_empty():
            failures.append(f"{layer}: {outside.count()} shapes outside the abstract, first"
                            f" {[str(box) for box in list(outside.each())[:2]]}")
    missing = [layer for layer in (f"M{level}" for level in range(1, 10)) if layer not in routing]
    if missing:
        print(f"check_abstract: layers without obstruction: {', '.join(missing)}")
        if any(int(layer[1:]) <= int(top_layer[1:]) for layer in missing):
            failures.append(f"signal layers without obstruction: {', '.join(missing)}")

    for failure in failures:
        print(f"check_abstract: FAIL {failure}")
    print(f"check_abstract: {'PASS' if not failures else 'FAIL'} ({signal_pins} signal pins)")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
