#!/usr/bin/env python3
"""Figure tables of the integration notes, from one sign-off run and the timing sessions on its layout.

    integration_tables.py RUN_NAME SIGNOFF_DIR TIMING_DIR IR_SHIFT_REPORT OUT.rst
    integration_tables.py constraints REPORT.json DIR FILE...
        Fails unless each mode's constraints in DIR are those that the run read.

TIMING_DIR holds MODE_CORNER.tsv and MODE_CORNER.tsv.sdc from scripts/integration_timing.tcl for
func, shift and capture at SS and FF. IR_SHIFT_REPORT is the shift workload's ir_shift.rpt.
"""

import hashlib
import json
import os
import re
import statistics
import sys

# The pin reader of the frozen pin table, without leaving a byte-code folder in scripts/
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pin_table import read_pins  # noqa: E402

MODES = ("func", "shift", "capture")
CORNERS = ("SS", "FF")

# Port groups of the interface, in the order of the notes
GROUPS = (
    ("``rxp_*``, ``dma_*``", ("rxp_", "dma_")),
    ("``host_*``, ``cpl_*``", ("host_", "cpl_")),
    ("``tev_*``, ``tx_*``, ``conn_*``", ("tev_", "tx_", "conn_")),
    ("``apb_*``", ("apb_",)),
    ("``scan_in*``, ``scan_out*``", ("scan_in", "scan_out")),
)
# Clocks, inputs held by case analysis and asynchronous resets have no budget. pclk is held low in the
# test modes, so there it is no clock.
UNBUDGETED = {"clk", "pclk", "test_mode", "scan_en", "rst_n", "presetn"}

# Sessions whose worst slack or mean clock arrival differ from the run's own figures by more than
# this did not time the layout as the run did, and their tables are refused
AGREEMENT_PS = 0.5

TRACKS_UM = {"M4": (0.048, 0.012), "M5": (0.048, 0.012), "M6": (0.064, 0.016)}


def fail(message):
    sys.exit(f"integration_tables: {message}")


def read_session(path):
    if not os.path.exists(path):
        fail(f"missing timing session {path}")
    session = {"worst": {}, "clocks": {}, "ports": {}, "registers": {}, "chains": {}, "multiple": []}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "worst":
                session["worst"][fields[1]] = float(fields[2])
            elif kind == "clock":
                session["clocks"][fields[1]] = {"rise": float(fields[2]), "period": float(fields[3])}
            elif kind == "port":
                name, direction = fields[1], fields[2]
                row = {"direction": direction}
                for side, (slack, role, other) in zip(("setup", "hold"), (fields[3:6], fields[6:9])):
                    row[side] = None if slack == "none" else float(slack)
                    row[side + "_role"] = role
                    row[side + "_other"] = other
                session["ports"][name] = row
            elif kind == "register":
                clock, pin, early, late = fields[1], fields[2], float(fields[3]), float(fields[4])
                session["registers"].setdefault(clock, {})[pin] = (early, late)
            elif kind == "chain":
                session["chains"][int(fields[1])] = {"flops": int(fields[2]), "out": fields[3],
                                                      "inverted": fields[4] == "1"}
            elif kind == "multiple":
                session["multiple"].append(fields[1])
            else:
                fail(f"unparsed line in {path}: {line.strip()[:80]}")
    for key in ("worst", "clocks", "ports", "registers"):
        if not session[key]:
            fail(f"{path} has no {key} rows")
    if session["multiple"]:
        fail(f"{path}: {len(session['multiple'])} register clock pins reached by more than one clock, "
             f"such as {session['multiple'][0]}")
    return session


def read_budgets(path, session):
    """Each port's largest input or output delay and its clocks, in ps, from the session's written SDC."""
    if not os.path.exists(path):
        fail(f"missing constraints written by the session, {path}")
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    scale = None
    for name, period in re.findall(r"create_clock -name (\S+) -period ([0-9.]+)", text):
        if name in session["clocks"]:
            scale = session["clocks"][name]["period"] / float(period)
            break
    if scale is None:
        fail(f"{path} defines none of the session's clocks")
    budgets = {}
    pattern = re.compile(r"^set_(input|output)_delay ([-0-9.]+) -clock \[get_clocks \{(\S+)\}\](.*)\[get_ports \{(\S+)\}\]\s*$")
    for line in text.splitlines():
        if not line.startswith(("set_input_delay", "set_output_delay")):
            continue
        found = pattern.match(line)
        if not found:
            fail(f"unparsed line in {path}: {line[:100]}")
        direction, value, clock, options, port = found.groups()
        if "-max" not in options.split() and "-min" in options.split():
            continue
        entry = budgets.setdefault(port, {"direction": direction, "delay": 0.0, "clocks": set()})
        entry["delay"] = max(entry["delay"], float(value) * scale)
        entry["clocks"].add(clock)
    return budgets


def read_report(signoff_dir):
    path = os.path.join(signoff_dir, "report.json")
    if not os.path.exists(path):
        fail(f"missing {path}")
    with open(path) as handle:
        report = json.load(handle)
    if report.get("verdict") is None:
        fail(f"{path} has no verdict; the run did not end")
    return report


def figure(report, key):
    if key not in report["figures"]:
        fail(f"the run's report has no figure {key}")
    return report["figures"][key]


def signed(value, digits=1):
    return f"{value:+,.{digits}f}"


def plain(value, digits=1):
    return f"{value:,.{digits}f}"


def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}" if cell != "" else f"   {'*' if index == 0 else ' '} -")
    return "\n".join(lines)


def bus_name(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def bit_of(pin):
    found = re.search(r"\[(\d+)\]$", pin)
    return int(found.group(1)) if found else None


def name_runs(names):
    """``a[0]`` to ``a[63]``, ``b`` for an ordered list of pin names."""
    parts = []
    index = 0
    while index < len(names):
        end = index
        bus = bus_name(names[index])
        while (end + 1 < len(names) and bit_of(names[end + 1]) is not None and bus_name(names[end + 1]) == bus
               and bit_of(names[end + 1]) == bit_of(names[end]) + 1):
            end += 1
        if end > index:
            parts.append(f"``{names[index]}`` to ``{names[end]}``")
        else:
            parts.append(f"``{names[index]}``")
        index = end + 1
    return ", ".join(parts)


def pitch_text(positions, layer, axis_tracks=True):
    if len(positions) < 2:
        return ""
    mean = (positions[-1] - positions[0]) / (len(positions) - 1)
    text = f"{mean:.3f}"
    if layer in TRACKS_UM and axis_tracks:
        track = TRACKS_UM[layer][0]
        steps = sorted({round((b - a) / track) for a, b in zip(positions, positions[1:])})
        counts = " or ".join(str(step) for step in steps)
        text += f" ({counts} tracks)"
    return text


def pin_centres(def_path):
    units, die, pins = read_pins(def_path)
    for pin in pins:
        x0, y0, x1, y1 = pin["shape"]
        x, y = pin["location"]
        pin["x"] = (x + (x0 + x1) / 2) / units
        pin["y"] = (y + (y0 + y1) / 2) / units
    return units, die, pins


def stream_of(name):
    base = bus_name(name)
    if base in ("clk", "rst_n", "test_mode", "scan_en"):
        return "control"
    if base in ("pclk", "presetn"):
        return "apb clock"
    if base.startswith("scan_"):
        return "scan"
    return base.split("_")[0]


def pin_rows(pins, edge, axis, by_bus=False):
    """Runs of pins along one edge that share a stream (or a bus) and a layer; scan pins split at gaps."""
    along = sorted((pin for pin in pins if pin["edge"] == edge), key=lambda pin: pin[axis])
    runs = []
    for pin in along:
        stream = bus_name(pin["name"]) if by_bus else stream_of(pin["name"])
        if runs:
            last = runs[-1]
            gap = pin[axis] - last[-1][axis]
            previous = bus_name(last[-1]["name"]) if by_bus else stream_of(last[-1]["name"])
            same = previous == stream and last[-1]["layer"] == pin["layer"]
            if same and not (stream == "scan" and gap > 2.0):
                last.append(pin)
                continue
        runs.append([pin])
    return runs


def scan_names(run):
    names = [pin["name"] for pin in run]
    return f"``{names[0]}``, ``{names[1]}`` to ``{names[-2]}``, ``{names[-1]}``" if len(names) > 2 else \
        ", ".join(f"``{name}``" for name in names)


def edge_table(pins, edge, axis, title):
    rows = []
    for run in pin_rows(pins, edge, axis):
        positions = [pin[axis] for pin in run]
        names = scan_names(run) if stream_of(run[0]["name"]) == "scan" else name_runs([pin["name"] for pin in run])
        rows.append([names, run[0]["layer"], f"{positions[0]:.3f}", f"{positions[-1]:.3f}" if len(run) > 1 else "",
                     pitch_text(positions, run[0]["layer"], axis_tracks=False)])
    return list_table(title, ["Pins", "Layer", "First", "Last", "Pitch"], rows, (46, 9, 15, 15, 15))


def passthrough_table(pins, title):
    west = [pin for pin in pins if pin["edge"] == "west"]
    rows = []
    for run in pin_rows(west, "west", "y", by_bus=True):
        positions = [pin["y"] for pin in run]
        rows.append([name_runs([pin["name"] for pin in run]), run[0]["layer"], f"{positions[0]:.3f}",
                     f"{positions[-1]:.3f}" if len(run) > 1 else "", pitch_text(positions, run[0]["layer"])])
    east = {pin["name"]: pin for pin in pins if pin["edge"] == "east"}
    unmatched = []
    for pin in west:
        partner = east.get(pin["name"].replace("rxp_", "dma_", 1))
        if partner is None or abs(partner["y"] - pin["y"]) > 1e-6 or partner["layer"] != pin["layer"]:
            unmatched.append(pin["name"])
    return list_table(title, ["West, and the same bits of ``dma_*`` on the east", "Layer", "First", "Last", "Pitch"],
                      rows, (40, 10, 15, 15, 20)), unmatched


def power_straps(def_path, units, die):
    """{(layer, net): [(direction, width, positions)]} of the supply stripes in the DEF, and the M9 pin straps."""
    with open(def_path) as handle:
        text = handle.read()
    section = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not section:
        fail(f"{def_path} has no SPECIALNETS")
    straps = {}
    for net_text in re.split(r"^\s*- ", section.group(1), flags=re.M)[1:]:
        net = net_text.split()[0]
        for layer, width, x0, y0, x1, y1 in re.findall(
                r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE (?:STRIPE|FOLLOWPIN) \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)", net_text):
            width = int(width)
            if width == 0:
                continue
            vertical = x1 in ("*", x0)
            if not vertical and y1 not in ("*", y0):
                fail(f"a diagonal supply stripe of {net} on {layer} in {def_path}")
            position = int(x0) if vertical else int(y0)
            straps.setdefault((layer, net, "vertical" if vertical else "horizontal", width), set()).add(position)
    pins = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in pins.split(";"):
        found = re.match(r"\s*- (\S+) \+ NET (\S+) \+ SPECIAL .*?\+ USE (POWER|GROUND)(.*)", entry, re.S)
        if not found:
            continue
        net, body = found.group(2), found.group(4)
        placed = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N", body)
        if not placed:
            fail(f"supply pin {found.group(1)} of {def_path} is not placed N")
        x, y = int(placed.group(1)), int(placed.group(2))
        for layer, a, b, c, d in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body):
            a, b, c, d = int(a), int(b), int(c), int(d)
            # the pin's short pieces at the die edge are the ends of straps already counted
            if max(c - a, d - b) < min(die[2] - die[0], die[3] - die[1]) / 2:
                continue
            vertical = (d - b) > (c - a)
            width = (c - a) if vertical else (d - b)
            position = x + (a + c) // 2 if vertical else y + (b + d) // 2
            straps.setdefault((layer, net, "vertical" if vertical else "horizontal", width), set()).add(position)
    return straps


def strap_text(entries, units):
    parts = []
    for direction, width, positions in entries:
        positions = sorted(positions)
        steps = [b - a for a, b in zip(positions, positions[1:])]
        text = f"{len(positions)} {direction}, {width / units:g} um wide"
        if steps:
            counts = sorted(((steps.count(step), step) for step in set(steps)), reverse=True)
            text += f", {counts[0][0]} gaps of {counts[0][1] / units:g} um"
            if len(counts) > 1:
                text += ", " + ", ".join(f"{count} of {step / units:g} um" for count, step in counts[1:3])
            if len(counts) > 3:
                text += f" and {sum(count for count, _ in counts[3:])} others"
        parts.append(text)
    return "; ".join(parts)


def layer_table(report, def_path, units, die, title):
    straps = power_straps(def_path, units, die)
    layers = sorted({key[0] for key in straps} | {key[len("wire_length_"):-len("_um")] for key in report["figures"]
                                                  if re.fullmatch(r"wire_length_M\d+_um", key)},
                    key=lambda name: int(name[1:]))
    rows = []
    for layer in layers:
        key = f"wire_length_{layer}_um"
        length = report["figures"].get(key)
        supply = []
        for net in ("VDD", "VSS"):
            entries = [(direction, width, positions) for (strap_layer, strap_net, direction, width), positions
                       in sorted(straps.items()) if strap_layer == layer and strap_net == net]
            if entries:
                supply.append(f"{net}: {strap_text(entries, units)}")
        rows.append([layer, "" if length is None else plain(length, 0), ". ".join(supply) if supply else "none"])
    return list_table(title, ["Layer", "Signal wire (um)", "Supply straps"], rows, (10, 18, 72))


def insertion(registers):
    middles = [(early + late) / 2 for early, late in registers.values()]
    return len(middles), min(middles), statistics.fmean(middles), max(middles)


def group_skew(registers):
    early = [value[0] for value in registers.values()]
    late = [value[1] for value in registers.values()]
    return max(max(late) - min(late), max(early) - min(early))


def port_group(name):
    for label, prefixes in GROUPS:
        if name.startswith(prefixes):
            return label
    return None


def port_rows(session_ss, session_ff, budgets, merge):
    """Rows of the port table for one mode; with merge, groups with equal clocks and budgets share a row."""
    grouped = {}
    untimed = []
    for name, row in session_ss["ports"].items():
        label = port_group(name)
        if label is None:
            if name in budgets:
                fail(f"port {name} has a budget and belongs to no group")
            if name not in UNBUDGETED:
                fail(f"port {name} belongs to no group")
            continue
        if name not in budgets:
            fail(f"port {name} of group {label} has no budget")
        setup = None if row["setup_role"] == "bound" else row["setup"]
        hold = None if session_ff["ports"][name]["hold_role"] == "bound" else session_ff["ports"][name]["hold"]
        if setup is None and hold is None:
            untimed.append((name, "bound" if "bound" in (row["setup_role"], session_ff["ports"][name]["hold_role"]) else "none"))
            continue
        if setup is None or hold is None:
            fail(f"port {name} of group {label} has a setup or a hold check alone")
        budget = budgets[name]
        entry = grouped.setdefault(label, {"clocks": set(), "input": set(), "output": set(), "setup": [], "hold": []})
        entry["clocks"] |= budget["clocks"]
        entry[budget["direction"]].add(round(budget["delay"], 3))
        entry["setup"].append((setup, name))
        entry["hold"].append((hold, name))
    merged = []
    for label, _ in GROUPS:
        if label not in grouped:
            continue
        entry = grouped[label]
        key = (tuple(sorted(entry["clocks"])), tuple(sorted(entry["input"])), tuple(sorted(entry["output"])))
        for other in merged if merge else []:
            if other["key"] == key:
                other["labels"].append(label)
                other["setup"] += entry["setup"]
                other["hold"] += entry["hold"]
                break
        else:
            merged.append({"key": key, "labels": [label], "setup": list(entry["setup"]), "hold": list(entry["hold"])})
    rows = []
    for entry in merged:
        clocks, inputs, outputs = entry["key"]
        setup, setup_port = min(entry["setup"])
        hold, hold_port = min(entry["hold"])
        rows.append([", ".join(entry["labels"]), clock_text(clocks), budget_text(inputs), budget_text(outputs),
                     f"{signed(setup)} (``{setup_port}``)", f"{signed(hold)} (``{hold_port}``)"])
    return rows, untimed


def clock_text(clocks):
    groups = [clock for clock in clocks if re.fullmatch(r"scan_g\d+", clock)]
    if len(groups) > 1 and len(groups) == len(clocks):
        return "``scan_g<g>`` of the chain's group"
    return ", ".join(f"``{clock}``" for clock in clocks)


def budget_text(values):
    return " to ".join(plain(value, 0) for value in (sorted(values)[0], sorted(values)[-1])) \
        if len(values) > 1 else plain(next(iter(values)), 0) if values else ""


def chain_rows(chains, pins):
    by_name = {pin["name"]: pin for pin in pins}
    rows = []
    for chain in sorted(chains):
        info = chains[chain]
        expected = f"scan_out[{chain}]"
        if info["out"] != expected:
            fail(f"chain {chain} ends at {info['out']}, not at {expected}")
        group = chain // 4
        key = (group, info["flops"], info["inverted"])
        scan_in, scan_out = by_name[f"scan_in[{chain}]"]["x"], by_name[expected]["x"]
        if rows and rows[-1]["key"] == key and rows[-1]["last"] == chain - 1:
            rows[-1].update(last=chain)
            rows[-1]["in"].append(scan_in)
            rows[-1]["out"].append(scan_out)
        else:
            rows.append({"key": key, "first": chain, "last": chain, "in": [scan_in], "out": [scan_out]})
    table = []
    for row in rows:
        group, flops, inverted = row["key"]
        span = str(row["first"]) if row["first"] == row["last"] else f"{row['first']} to {row['last']}"
        place = lambda values: f"{values[0]:.3f}" if len(values) == 1 else f"{min(values):.3f} to {max(values):.3f}"
        table.append([span, str(group), plain(flops, 0), "inverted" if inverted else "true", place(row["in"]), place(row["out"])])
    return table, sum(info["flops"] for info in chains.values())


def ir_rails(signoff_dir):
    rails = {}
    for net in ("VDD", "VSS"):
        path = os.path.join(signoff_dir, "ir", f"{net}.log")
        if not os.path.exists(path):
            fail(f"missing {path}")
        with open(path) as handle:
            text = handle.read()
        drop = re.search(r"Worstcase IR drop: ([0-9.eE+-]+) V", text)
        percent = re.search(r"Percentage drop\s*: ([0-9.]+) %", text)
        if not (drop and percent):
            fail(f"{path} has no worst drop")
        rails[net] = (float(percent.group(1)), float(drop.group(1)) * 1e3)
    return rails


def read_ir_shift(path):
    if not os.path.exists(path):
        fail(f"missing shift workload report {path}")
    with open(path) as handle:
        text = handle.read()
    power = re.search(r"shift workload: ([0-9.]+) mW at TT", text)
    supply = re.search(r"of ([0-9.]+) V at the workload's power", text)
    if not (power and supply):
        fail(f"{path} has no workload power or supply line")
    rows = {}
    for case, net, drop_mv in re.findall(r"^(\w+)\s+(VDD|VSS)\s+\d+\s+([0-9.]+)\s+[0-9.]+\s", text, re.M):
        rows[(case, net)] = (float(drop_mv) / float(supply.group(1)) / 10, float(drop_mv))
    if not rows:
        fail(f"{path} has no drop rows")
    return float(power.group(1)), rows


def check_constraints(report_path, directory, files):
    with open(report_path) as handle:
        inputs = json.load(handle).get("inputs", {})
    differing = []
    for name in files:
        key = f"constraints/{name}"
        if key not in inputs:
            fail(f"the run at {report_path} names no input {key}")
        with open(os.path.join(directory, name), "rb") as handle:
            digest = hashlib.sha256(handle.read()).hexdigest()
        if digest != inputs[key]:
            differing.append(name)
    if differing:
        fail(f"{', '.join(differing)} in {directory} differ from what the run read; give TABLES_CONSTRAINTS")
    print(f"integration_tables: {len(files)} mode constraints in {directory} are those the run read")


def main():
    if len(sys.argv) >= 4 and sys.argv[1] == "constraints":
        check_constraints(sys.argv[2], sys.argv[3], sys.argv[4:])
        return
    if len(sys.argv) != 6:
        sys.exit(__doc__.strip())
    run_name, signoff_dir, timing_dir, ir_shift_path, out_path = sys.argv[1:]
    report = read_report(signoff_dir)
    def_path = os.path.join(signoff_dir, "layout", "final.def")
    units, die, pins = pin_centres(def_path)

    sessions = {}
    budgets = {}
    for mode in MODES:
        for corner in CORNERS:
            path = os.path.join(timing_dir, f"{mode}_{corner}.tsv")
            sessions[mode, corner] = session = read_session(path)
            budgets[mode, corner] = read_budgets(path + ".sdc", session)

    # The sessions must time the layout as the run did
    checks = []
    for (mode, corner), session in sessions.items():
        for side, label in (("setup", "setup"), ("hold", "hold")):
            ours = session["worst"][side]
            theirs = figure(report, f"{label}_slack_{mode}_{corner}_ns") * 1e3
            checks.append((f"worst {side} {mode} {corner}", ours, theirs))
        for clock, registers in session["registers"].items():
            key = f"clock_arrival_{clock}_{mode}_{corner}_ns"
            if key in report["figures"]:
                checks.append((f"mean arrival {clock} {mode} {corner}", insertion(registers)[2],
                               report["figures"][key] * 1e3))
    for label, ours, theirs in checks:
        verdict = "agrees" if abs(ours - theirs) <= AGREEMENT_PS else "DIFFERS"
        print(f"integration_tables: {label}: {ours:.3f} ps, the run's {theirs:.3f} ps, {verdict}")
    differing = [label for label, ours, theirs in checks if abs(ours - theirs) > AGREEMENT_PS]
    if differing:
        fail(f"{len(differing)} figures differ from the run's by more than {AGREEMENT_PS} ps: {', '.join(differing)}")

    blocks = []
    mark = lambda name, body: f".. begin {name}\n\n{body}\n\n.. end {name}"
    layout = report.get("inputs", {}).get("build/route/8_final.def", "")
    blocks.append(mark("source", f"The tables come from sign-off run ``{run_name}`` (verdict {report['verdict']}"
                                 f"{', routed DEF sha256 ' + layout[:12] if layout else ''})."))

    # Pins
    passthrough, unmatched = passthrough_table(pins, f"Pass-through pins (y in um, ``{run_name}``)")
    if unmatched:
        fail(f"{len(unmatched)} west pins have no dma_* partner at the same height and layer, such as {unmatched[0]}")
    blocks.append(mark("pins-passthrough", passthrough))
    blocks.append(mark("pins-north", edge_table(pins, "north", "x", f"North pins, west to east (x in um, ``{run_name}``)")))
    blocks.append(mark("pins-south", edge_table(pins, "south", "x", f"South pins, west to east (x in um, ``{run_name}``)")))

    # Layers
    blocks.append(mark("layers", layer_table(report, def_path, units, die, f"Signal wire and supply straps by layer (``{run_name}``)")))

    # Clocks and insertion delay
    clock_rows = []
    delay_rows = []
    for mode_set, modes in (("func", ("func",)), ("shift, capture", ("shift", "capture"))):
        first = modes[0]
        for clock in sorted(sessions[first, "SS"]["registers"]):
            figures = {corner: insertion(sessions[first, corner]["registers"][clock]) for corner in CORNERS}
            for other in modes[1:]:
                if set(sessions[other, "SS"]["registers"]) != set(sessions[first, "SS"]["registers"]):
                    fail(f"{first} and {other} clock their registers by different clocks")
                for corner in CORNERS:
                    again = insertion(sessions[other, corner]["registers"][clock])
                    if any(abs(a - b) > 0.05 for a, b in zip(again, figures[corner])):
                        fail(f"{clock} differs between {first} and {other} at {corner}; give the modes rows of their own")
            count = figures["SS"][0]
            period = sessions[first, "SS"]["clocks"][clock]["period"]
            clock_rows.append([f"``{clock}``", mode_set, f"{plain(period / 1e3, 4).rstrip('0').rstrip('.')} ns",
                               plain(count, 0)])
            delay_rows.append([f"``{clock}``", mode_set] +
                              [", ".join(plain(value) for value in figures[corner][1:]) for corner in CORNERS])
    blocks.append(mark("clocks", list_table(f"Clocks and their registers (``{run_name}``)",
                                            ["Clock", "Mode", "Period", "Registers"], clock_rows, (24, 24, 24, 28))))
    blocks.append(mark("insertion", list_table(
        f"Clock arrival at the registers in ps, minimum, mean and maximum (``{run_name}``)",
        ["Clock", "Mode", "SS", "FF"], delay_rows, (28, 24, 24, 24))))

    skew_rows = []
    for clock in sorted(clock for clock in sessions["shift", "SS"]["registers"] if re.fullmatch(r"scan_g\d+", clock)):
        skew_rows.append([f"``{clock}``", plain(len(sessions["shift", "SS"]["registers"][clock]), 0)] +
                         [plain(group_skew(sessions["shift", corner]["registers"][clock])) for corner in CORNERS])
    if not skew_rows:
        fail("the shift session at SS has no group clock scan_g<n>")
    blocks.append(mark("group-skew", list_table(f"Skew within each shift group in ps (``{run_name}``)",
                                                ["Group clock", "Registers", "SS", "FF"], skew_rows, (28, 24, 24, 24))))

    # Port registers against the mean, as sign-off measured it
    blocks.append(mark("port-registers", f"In ``{run_name}`` sign-off found the registers at the ports within "
                                         f"{plain(figure(report, 'port_skew_ns') * 1e3)} ps of their clock's mean arrival."))

    # Port budgets and slack
    titles = {"func": "Functional mode", "shift": "Shift", "capture": "Capture"}
    untimed_by_mode = {}
    for mode in MODES:
        rows, untimed_by_mode[mode] = port_rows(sessions[mode, "SS"], sessions[mode, "FF"], budgets[mode, "SS"],
                                                merge=mode != "func")
        blocks.append(mark(f"ports-{mode}", list_table(
            f"{titles[mode]}, budgets and worst slack in ps (``{run_name}``)",
            ["Ports", "Clock", "Input", "Output", "Setup slack, SS", "Hold slack, FF"], rows, (30, 14, 9, 9, 19, 19))))

    sentences = []
    order = lambda name: (bus_name(name), bit_of(name) or 0)
    for reason, wording in (("none", "reach no register"),
                            ("bound", "reach registers of the other clock only, under a delay bound")):
        alike = {}
        for mode in MODES:
            names = tuple(sorted((name for name, why in untimed_by_mode[mode] if why == reason), key=order))
            if names:
                alike.setdefault(names, []).append(mode)
        for names, modes in alike.items():
            where = "every mode" if len(modes) == len(MODES) else " and ".join(modes)
            sentences.append(f"In {where}, {len(names)} ports with a budget {wording}, so they count in no row: "
                             f"{name_runs(list(names))}.")
    blocks.append(mark("untimed-ports", " ".join(sentences) if sentences else
                       "Every port with a budget is checked against its clock in every mode."))

    # Scan chains
    chains = sessions["func", "SS"]["chains"]
    if not chains:
        fail("the functional SS session traced no scan chain")
    chain_table, flops = chain_rows(chains, pins)
    blocks.append(mark("chains", list_table(f"Scan chains, {plain(flops, 0)} flops (``{run_name}``)",
                                            ["Chains", "Group", "Flops", "Output", "``scan_in`` x (um)",
                                             "``scan_out`` x (um)"], chain_table, (14, 10, 12, 24, 20, 20))))

    # Power and static drop
    shift_power, shift_drops = read_ir_shift(ir_shift_path)
    storm = figure(report, "power_mw")
    power_rows = [
        ["Flush storm, the run's power window", f"{plain(storm)} mW", f"{plain(storm * 1.25)} mW",
         f"{plain(figure(report, 'macro_power_mw'))} mW in the SRAMs, {plain(figure(report, 'leakage_power_mw'))} mW leakage"],
        ["Scan shift with random fill, every SRAM idle at 0.3 mW more", f"{plain(shift_power)} mW",
         f"{plain(shift_power * 1.25)} mW", ""],
    ]
    blocks.append(mark("power", list_table(f"Power of one instance at TT (``{run_name}``)",
                                           ["Workload", "Power", "1.25 times", "Of which"], power_rows, (40, 15, 15, 30))))
    drop_rows = []
    for net, (percent, millivolts) in ir_rails(signoff_dir).items():
        drop_rows.append(["Flush storm", "planned", net, f"{percent:.2f}% ({millivolts:.1f} mV)", f"{percent * 1.25:.2f}%"])
    for (case, net), (percent, millivolts) in sorted(shift_drops.items()):
        drop_rows.append(["Scan shift", case, net, f"{percent:.2f}% ({millivolts:.1f} mV)", f"{percent * 1.25:.2f}%"])
    blocks.append(mark("drop", list_table(f"Static drop at the workload's power, TT, 0.7 V (``{run_name}``)",
                                          ["Workload", "Bumps", "Rail", "Drop", "1.25 times"], drop_rows, (24, 16, 12, 28, 20))))

    header = (f".. Generated by scripts/integration_tables.py from sign-off run {run_name} "
              f"({os.path.basename(os.path.normpath(signoff_dir))}); do not edit.\n\n"
              "Integration tables\n==================\n\n"
              f"The integration notes include these tables. Each was written from sign-off run ``{run_name}``: "
              "its layout, its parasitics at SS and FF with the constraints of each mode, its power and IR "
              "reports, and the shift workload's IR report of the same layout.\n")
    with open(out_path + ".part", "w") as handle:
        handle.write(header + "\n" + "\n\n".join(blocks) + "\n")
    os.replace(out_path + ".part", out_path)
    print(f"integration_tables: {out_path} written from {run_name}, {len(blocks)} tables")


if __name__ == "__main__":
    main()
