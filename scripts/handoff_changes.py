#!/usr/bin/env python3
"""Differences between two releases' hand-off views, as a table for the integration notes.

    handoff_changes.py [--target MAKE_TARGET] [--old-grade LABEL] [--grade SUFFIX=LABEL]...
        OLD_NAME OLD_HANDOFF OLD_SIGNOFF OLD_IR_SHIFT NEW_NAME NEW_HANDOFF NEW_SIGNOFF NEW_IR_SHIFT OUT.rst

Each HANDOFF folder holds eru.lef, eru_SS.lib and eru_FF.lib; each SIGNOFF folder is the sign-off run
of that release (report.json) and IR_SHIFT its shift workload's ir_shift.rpt. The table is written in
any case, and the script fails when the abstracts differ, since the NIC has placed the old one.

With --grade, the new views hold one layout for several speed grades, and each grade's timing models
(eru_SS_fast.lib for the suffix _fast) are compared with the old ones. The first grade is the new
layout's own, whose sign-off run gives the power. The one GDS is named with its checksum from the new
views' manifest.
"""

import argparse
import json
import os
import re
import sys
from bisect import bisect_right

CORNERS = ("SS", "FF")

# Port groups of the interface, as in the integration notes
GROUPS = (
    ("``rxp_*``, ``dma_*``", ("rxp_", "dma_")),
    ("``host_*``, ``cpl_*``", ("host_", "cpl_")),
    ("``tev_*``, ``tx_*``, ``conn_*``", ("tev_", "tx_", "conn_")),
    ("``apb_*``", ("apb_",)),
    ("``scan_in*``, ``scan_out*``", ("scan_in", "scan_out")),
    ("``clk``, ``pclk``", ("clk", "pclk")),
    ("``test_mode``, ``scan_en``, ``rst_n``, ``presetn``", ("test_mode", "scan_en", "rst_n", "presetn")),
)

# Arc kinds, each read at the operating point of the port budgets: a 30 ps transition at the data
# pin and at the clock pin, and a 10 fF load on an output
KINDS = (
    ("setup", "Input setup"),
    ("hold", "Input hold"),
    ("clock-to-out late", "Clock to output, late"),
    ("clock-to-out early", "Clock to output, early"),
    ("clock tree", "Clock tree path"),
)
TRANSITION_PS = 30.0
LOAD_FF = 10.0


def fail(message):
    sys.exit(f"handoff_changes: {message}")


def group_of(port):
    base = re.sub(r"\[\d+\]$", "", port)
    for label, names in GROUPS:
        if base in names or any(name.endswith("_") and base.startswith(name) for name in names):
            return label
    return None


# LEF

def read_lef(path):
    if not os.path.exists(path):
        fail(f"missing {path}")
    with open(path) as handle:
        text = handle.read()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S)
    if not macro:
        fail(f"{path} holds no MACRO")
    body = macro.group(2)
    size = re.search(r"SIZE ([0-9.]+) BY ([0-9.]+) ;", body)
    if not size:
        fail(f"{path} has no SIZE")
    pins = {}
    for name, pin_body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", body, re.M | re.S):
        direction = re.search(r"DIRECTION (\w+)", pin_body)
        pins[name] = (direction.group(1) if direction else "", shapes(pin_body))
    obstruction = re.search(r"^  OBS\n(.*?)^  END", body, re.M | re.S)
    return {"size": (float(size.group(1)), float(size.group(2))), "pins": pins,
            "obs": shapes(obstruction.group(1)) if obstruction else frozenset()}


def shapes(text):
    found = set()
    layer = None
    for line in text.splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            found.add((layer, tuple(round(float(word), 4) for word in words[1:5])))
        elif words[0] in ("POLYGON", "VIA", "PATH"):
            fail(f"a {words[0]} in the abstract, which this comparison does not read")
    return frozenset(found)


def lef_rows(old, new):
    rows = []
    rows.append(["Size (um)", "{:g} x {:g}".format(*old["size"]), "{:g} x {:g}".format(*new["size"]),
                 "none" if old["size"] == new["size"] else "changed"])
    old_pins, new_pins = old["pins"], new["pins"]
    missing = sorted(set(old_pins) - set(new_pins))
    added = sorted(set(new_pins) - set(old_pins))
    changed = sorted(name for name in set(old_pins) & set(new_pins) if old_pins[name] != new_pins[name])
    for label, names in (("Signal pins", lambda pins: [name for name in pins if name not in ("VDD", "VSS")]),
                         ("Supply pins", lambda pins: [name for name in pins if name in ("VDD", "VSS")])):
        old_names, new_names = names(old_pins), names(new_pins)
        differing = [name for name in missing + added + changed if name in old_names or name in new_names]
        text = "none" if not differing else f"{len(differing)}: " + ", ".join(f"``{name}``" for name in differing[:6]) + \
            (", ..." if len(differing) > 6 else "")
        old_shapes = sum(len(old_pins[name][1]) for name in old_names)
        new_shapes = sum(len(new_pins[name][1]) for name in new_names)
        rows.append([label, f"{len(old_names):,} ({old_shapes:,} shapes)", f"{len(new_names):,} ({new_shapes:,} shapes)",
                     text])
    layers = sorted({layer for layer, _ in old["obs"] | new["obs"]}, key=lambda name: (len(name), name))
    differing = [layer for layer in layers
                 if {rect for found, rect in old["obs"] if found == layer} != {rect for found, rect in new["obs"] if found == layer}]
    rows.append(["Obstructions", f"{len(old['obs']):,} shapes", f"{len(new['obs']):,} shapes",
                 "none" if not differing else "on " + ", ".join(differing)])
    same = not (missing or added or changed or differing) and old["size"] == new["size"]
    return rows, same


# Liberty

def read_liberty(path):
    """{(port, kind, related): [tables]} of the block's cell; a table is (axis 1, axis 2, values)."""
    if not os.path.exists(path):
        fail(f"missing {path}")
    with open(path) as handle:
        text = handle.read()
    templates = {}
    for name, body in re.findall(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}", text, re.S):
        axes = {}
        for index, values in re.findall(r"index_(\d)\s*\(\s*\"([^\"]*)\"\s*\)", body):
            axes[int(index)] = [float(value) for value in values.split(",")]
        variables = dict(re.findall(r"variable_(\d)\s*:\s*(\w+)\s*;", body))
        templates[name] = (axes, variables)
    arcs = {}
    pin = None
    for found in re.finditer(r"pin\s*\(\s*\"?([^\"\)]+)\"?\s*\)\s*\{|timing\s*\(\s*\)\s*\{", text):
        if found.group(0).startswith("pin"):
            pin = found.group(1)
            continue
        body = group_body(text, found.end())
        timing_type = re.search(r"timing_type\s*:\s*(\w+)", body)
        related = re.search(r"related_pin\s*:\s*\"([^\"]+)\"", body)
        if not timing_type:
            fail(f"a timing group of {pin} in {path} without a type")
        early = "sdf_cond" in body
        timing_type = timing_type.group(1)
        if related is None and not timing_type.endswith("clock_tree_path"):
            fail(f"a {timing_type} group of {pin} in {path} without a related pin")
        if timing_type == "setup_rising":
            kind, names = "setup", ("rise_constraint", "fall_constraint")
        elif timing_type == "hold_rising":
            kind, names = "hold", ("rise_constraint", "fall_constraint")
        elif timing_type == "rising_edge":
            kind, names = ("clock-to-out early" if early else "clock-to-out late"), ("cell_rise", "cell_fall")
        elif timing_type in ("max_clock_tree_path", "min_clock_tree_path"):
            kind, names = "clock tree", ("cell_rise", "cell_fall")
        else:
            continue
        for table_name, template, values in re.findall(r"(\w+)\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\((.*?)\)\s*;", body, re.S):
            if table_name not in names:
                continue
            if template not in templates:
                fail(f"table template {template} of {path} is not defined")
            axes, variables = templates[template]
            rows = [[float(value) for value in row.split(",")] for row in re.findall(r"\"([^\"]*)\"", values)]
            key = (pin, kind, related.group(1) if related else "", timing_type, table_name)
            arcs.setdefault(key, []).append((axes, variables, rows))
    if not arcs:
        fail(f"no timing arcs read from {path}")
    return arcs


def group_body(text, start):
    depth = 1
    index = start
    while depth:
        opening = text.find("{", index)
        closing = text.find("}", index)
        if closing < 0:
            fail("unbalanced braces in a Liberty file")
        if 0 <= opening < closing:
            depth += 1
            index = opening + 1
        else:
            depth -= 1
            index = closing + 1
    return text[start:index]


def interpolate(axis, value):
    if len(axis) == 1:
        return 0, 0, 0.0
    position = min(max(bisect_right(axis, value) - 1, 0), len(axis) - 2)
    low, high = axis[position], axis[position + 1]
    return position, position + 1, (value - low) / (high - low)


def at_point(table):
    axes, variables, rows = table
    point = []
    for index in (1, 2):
        variable = variables.get(str(index))
        if variable is None:
            continue
        point.append(LOAD_FF if "capacitance" in variable else TRANSITION_PS)
    if len(point) == 1:
        low, high, fraction = interpolate(axes[1], point[0])
        line = rows[0] if len(rows) == 1 else [row[0] for row in rows]
        return line[low] + fraction * (line[high] - line[low])
    low_1, high_1, fraction_1 = interpolate(axes[1], point[0])
    low_2, high_2, fraction_2 = interpolate(axes[2], point[1])
    near = rows[low_1][low_2] + fraction_2 * (rows[low_1][high_2] - rows[low_1][low_2])
    far = rows[high_1][low_2] + fraction_2 * (rows[high_1][high_2] - rows[high_1][low_2])
    return near + fraction_1 * (far - near)


def liberty_changes(old, new):
    """{(group, kind): (largest change in ps, port)} at the operating point, and the arcs found in one view only."""
    changes = {}
    unmatched = sorted(set(old) ^ set(new))
    for key in sorted(set(old) & set(new)):
        port, kind = key[0], key[1]
        if len(old[key]) != len(new[key]):
            unmatched.append(key)
            continue
        group = group_of(port)
        if group is None:
            fail(f"port {port} belongs to no group")
        for old_table, new_table in zip(old[key], new[key]):
            change = at_point(new_table) - at_point(old_table)
            best = changes.get((group, kind))
            if best is None or abs(change) > abs(best[0]):
                changes[group, kind] = (change, port)
    return changes, unmatched


# Power

def read_power(signoff_dir, ir_shift_path):
    path = os.path.join(signoff_dir, "report.json")
    if not os.path.exists(path):
        fail(f"missing {path}")
    with open(path) as handle:
        figures = json.load(handle)["figures"]
    power = {}
    for key, label in (("power_mw", "Flush storm, total"), ("macro_power_mw", "Flush storm, SRAMs"),
                       ("leakage_power_mw", "Flush storm, leakage"), ("ir_drop_pct", "Flush storm, worst drop")):
        if key not in figures:
            fail(f"{path} has no figure {key}")
        power[label] = figures[key]
    if not os.path.exists(ir_shift_path):
        fail(f"missing {ir_shift_path}")
    with open(ir_shift_path) as handle:
        text = handle.read()
    found = re.search(r"shift workload: ([0-9.]+) mW at TT", text)
    if not found:
        fail(f"{ir_shift_path} has no workload power line")
    power["Scan shift, total"] = float(found.group(1))
    drops = [float(percent) for percent in re.findall(r"^planned\s+(?:VDD|VSS)\s+\d+\s+[0-9.]+\s+([0-9.]+)\s", text, re.M)]
    if not drops:
        fail(f"{ir_shift_path} has no drop rows for the planned bumps")
    power["Scan shift, worst drop"] = max(drops)
    return power


def list_table(title, header, rows, widths):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}".rstrip())
    return "\n".join(lines)


def gds_digest(handoff):
    """The GDS view's checksum as the views' manifest gives it."""
    path = os.path.join(handoff, "manifest.txt")
    if not os.path.exists(path):
        fail(f"missing {path}")
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) > 2 and words[0] == "eru.gds":
                return words[2]
    fail(f"{path} lists no eru.gds")


def timing_rows(changes):
    rows = []
    for label, _ in GROUPS:
        row = [label]
        for kind, _ in KINDS:
            if (label, kind) in changes:
                change, port = changes[label, kind]
                row.append(f"{change:+.2f} (``{port}``)" if change else "0.00")
            else:
                row.append("no arc")
        rows.append(row)
    return rows


def unmatched_text(where, unmatched):
    if not unmatched:
        return f"{where}, every arc of each view has its match in the other."
    keys = sorted(set(unmatched))
    return (f"{where}, {len(keys)} arcs are found in one view only: " +
            ", ".join(f"``{key[0]}`` {key[3]} {key[4]} of ``{key[2]}``" for key in keys[:10]) +
            (f" and {len(keys) - 10} more." if len(keys) > 10 else "."))


def largest_entry(old, new):
    """The largest difference of any table entry between the arcs that both views hold."""
    largest = 0.0
    for key in set(old) & set(new):
        for old_table, new_table in zip(old[key], new[key]):
            for old_row, new_row in zip(old_table[2], new_table[2]):
                largest = max([largest] + [abs(a - b) for a, b in zip(old_row, new_row)])
    return largest


def main():
    parser = argparse.ArgumentParser(usage=__doc__.strip())
    parser.add_argument("--target", default="handoff-changes")
    parser.add_argument("--old-grade", default="")
    parser.add_argument("--grade", action="append", default=[])
    parser.add_argument("positional", nargs=9)
    arguments = parser.parse_args()
    old_name, old_handoff, old_signoff, old_ir, new_name, new_handoff, new_signoff, new_ir, out_path = arguments.positional
    grades = [tuple(item.split("=", 1)) for item in arguments.grade]
    if any(len(grade) != 2 for grade in grades):
        fail("a grade is SUFFIX=LABEL")
    blocks = []
    mark = lambda name, body: f".. begin {name}\n\n{body}\n\n.. end {name}"

    rows, same = lef_rows(read_lef(os.path.join(old_handoff, "eru.lef")), read_lef(os.path.join(new_handoff, "eru.lef")))
    print(f"handoff_changes: abstract {'identical' if same else 'CHANGED'}")
    blocks.append(mark("abstract", list_table(f"Abstract, ``{old_name}`` against ``{new_name}``",
                                              ["Item", old_name, new_name, "Differences"], rows, (20, 25, 25, 30))))

    new_models = {}
    for suffix, grade in grades or [("", "")]:
        grade_text = f" at {grade}" if grade else ""
        old_text = f" ({arguments.old_grade})" if arguments.old_grade else ""
        for corner in CORNERS:
            old = read_liberty(os.path.join(old_handoff, f"eru_{corner}.lib"))
            new = read_liberty(os.path.join(new_handoff, f"eru_{corner}{suffix}.lib"))
            new_models[corner, suffix] = new
            changes, unmatched = liberty_changes(old, new)
            largest = max((abs(change) for change, _ in changes.values()), default=0.0)
            print(f"handoff_changes: {corner}{grade_text} timing model: {sum(len(tables) for tables in old.values())} "
                  f"tables, largest change {largest:.2f} ps, {len(unmatched)} arcs in one view only")
            blocks.append(mark(f"unmatched-{corner}{suffix}", unmatched_text(f"At {corner}{grade_text}", unmatched)))
            blocks.append(mark(f"timing-{corner}{suffix}", list_table(
                f"Largest change of the timing model at {corner}{grade_text} in ps, {new_name} less {old_name}"
                f"{old_text}, with its port",
                ["Ports"] + [label for _, label in KINDS], timing_rows(changes), (24, 15, 15, 15, 15, 16))))

    # One layout for several grades: the grades' models of the new views against each other
    if len(grades) > 1:
        (first_suffix, first_grade), others = grades[0], grades[1:]
        sentences = [f"``{new_name}`` is one layout for {len(grades)} speed grades "
                     f"({', '.join(grade for _, grade in grades)}). One GDS (SHA-256 {gds_digest(new_handoff)[:16]}...), "
                     f"one abstract, one netlist and one SPEF serve every grade, and so do the shift and capture "
                     f"constraints. Only the timing models and the functional constraints are written at each "
                     f"grade's period."]
        for suffix, grade in others:
            for corner in CORNERS:
                first, other = new_models[corner, first_suffix], new_models[corner, suffix]
                changes, unmatched = liberty_changes(first, other)
                largest = max(changes.values(), key=lambda item: abs(item[0]), default=(0.0, ""))
                entry = largest_entry(first, other)
                print(f"handoff_changes: {corner} timing model at {grade} against {first_grade}: largest change "
                      f"{abs(largest[0]):.4f} ps, largest table entry difference {entry:.4f} ps, "
                      f"{len(set(unmatched))} arcs in one view only")
                where = f" (``{largest[1]}``)" if largest[0] else ""
                sentences.append(f"At {corner}, the {grade} model differs from the {first_grade} model by at most "
                                 f"{abs(largest[0]):.2f} ps{where} at the operating point and {entry:.4f} ps in any "
                                 f"table entry of those arcs, and {len(set(unmatched))} arcs are found in one of the two only.")
        blocks.append(mark("grades", " ".join(sentences)))

    old_power = read_power(old_signoff, old_ir)
    new_power = read_power(new_signoff, new_ir)
    rows = []
    for label in old_power:
        unit, digits = ("%", 2) if "drop" in label else (" mW", 1)
        change = round(new_power[label] - old_power[label], digits) + 0.0
        rows.append([label, f"{old_power[label]:.{digits}f}{unit}", f"{new_power[label]:.{digits}f}{unit}",
                     f"{change:+.{digits}f}{unit}"])
    old_text = f" ({arguments.old_grade})" if arguments.old_grade else ""
    new_text = f" ({grades[0][1]})" if grades else ""
    blocks.append(mark("power", list_table(f"Power and static drop at TT, ``{old_name}``{old_text} against ``{new_name}``"
                                           f"{new_text}",
                                           ["Figure", old_name, new_name, "Change"], rows, (34, 22, 22, 22))))

    header = (f".. Generated by make {arguments.target} (scripts/handoff_changes.py) from the hand-off views and "
              f"sign-off runs of {old_name} and {new_name}; do not edit.\n\n"
              "Hand-off changes\n================\n\n"
              f"The integration notes include these tables. They compare the views of ``{new_name}`` with those of "
              f"``{old_name}``. Timing arcs are read at a {TRANSITION_PS:g} ps transition on the data and clock "
              f"pins and a {LOAD_FF:g} fF load, the operating point of the port budgets.\n")
    with open(out_path + ".part", "w") as handle:
        handle.write(header + "\n" + "\n\n".join(blocks) + "\n")
    os.replace(out_path + ".part", out_path)
    print(f"handoff_changes: {out_path} written")
    if not same:
        fail("the abstract differs between the releases; the table shows where")


if __name__ == "__main__":
    main()
