#!/usr/bin/env python3
"""Judges the shift workload's static IR drop written by flow/ir_shift.tcl and flow/ir_solve.tcl.

Usage: ir_report.py IR_DIR LIMIT_PCT SUPPLY_V SRAM_IDLE_MW CASE [CASE ...]

For each case (a set of bump feed points) IR_DIR/CASE/VDD.voltage.csv and VSS.voltage.csv hold
the voltage at every cell's supply pin. The drop of VDD is the supply less its lowest pin
voltage; that of VSS is its highest pin voltage. Both are given as a share of the supply at the
workload's power and at 1.25 times it (the static solution is linear in the cell currents, so
the drop scales with them), and the drop at the workload's power must be at most LIMIT_PCT.
IR_DIR/annotation.rpt must show every pin's activity read from the simulation, IR_DIR/power.rpt
a total power above zero, and IR_DIR/sram.rpt every SRAM macro with SRAM_IDLE_MW added to its
Liberty power; the workload's power is the Liberty total plus these additions. IR_DIR/instances.tsv,
the instance powers that were solved, must add up to that power and count each SRAM as sram.rpt
does. Any missing or unparsed file fails. Writes IR_DIR/ir_shift.rpt and exits 1 on any miss.
"""
import csv
import re
import sys

SCALE = 1.25


def fail(message):
    print(f"ir_report: FAIL {message}")
    sys.exit(1)


def worst_drop(path, net, supply):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not rows:
        fail(f"{path} has no pin voltages")
    worst = None
    for row in rows:
        try:
            volts = float(row["Voltage"])
        except (KeyError, TypeError, ValueError):
            fail(f"{path}: unparsed line {row}")
        drop = supply - volts if net == "VDD" else volts
        if worst is None or drop > worst[0]:
            worst = (drop, row["Instance"], row["X location"], row["Y location"])
    return worst, len(rows)


def sram_added(path, idle_mw):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(str(error))
    if not lines or lines[0].split() != ["macro", "liberty_mw", "added_mw", "counted_mw"]:
        fail(f"{path} has no header line")
    added = 0.0
    counted_mw = {}
    for line in lines[1:]:
        fields = line.split()
        try:
            name, liberty, extra, counted = fields[0], float(fields[1]), float(fields[2]), float(fields[3])
        except (IndexError, ValueError):
            fail(f"{path}: unparsed line '{line}'")
        if abs(extra - idle_mw) > 1e-6 or abs(counted - liberty - extra) > 1e-5:
            fail(f"SRAM {name} counted at {counted} mW, without the idle power of {idle_mw} mW on its Liberty {liberty} mW")
        added += extra
        counted_mw[name] = counted
    if len(lines) < 2:
        fail(f"{path} lists no SRAM macro")
    return counted_mw, added


def instance_table(path, counted_mw):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.reader(handle, delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not rows or rows[0] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{path} has no header line")
    total_mw = 0.0
    seen = {}
    for row in rows[1:]:
        try:
            parts = [float(value) for value in row[2:6]]
        except ValueError:
            fail(f"{path}: unparsed line {row}")
        if len(row) != 6 or abs(sum(parts[:3]) - parts[3]) > 1e-9 + 1e-6 * abs(parts[3]):
            fail(f"{path}: unparsed line {row}")
        total_mw += parts[3] * 1e3
        if row[0] in counted_mw:
            seen[row[0]] = parts[3] * 1e3
    for name, counted in counted_mw.items():
        if name not in seen:
            fail(f"{path} has no row for SRAM {name}")
        if abs(seen[name] - counted) > 1e-5:
            fail(f"instances.tsv counts SRAM {name} at {seen[name]:.6f} mW, not at the {counted:.6f} mW of sram.rpt")
    return len(rows) - 1, total_mw


def main():
    if len(sys.argv) < 6:
        sys.exit(__doc__)
    folder, limit, supply, idle_mw = sys.argv[1], float(sys.argv[2]), float(sys.argv[3]), float(sys.argv[4])
    cases = sys.argv[5:]

    try:
        annotation = open(f"{folder}/annotation.rpt").read()
        power = open(f"{folder}/power.rpt").read()
    except OSError as error:
        fail(str(error))
    counts = dict(re.findall(r"^(\w+)\s+(\d+)\s*$", annotation, re.M))
    if "vcd" not in counts or "unannotated" not in counts:
        fail("annotation.rpt has no vcd and unannotated counts")
    annotated, unannotated = int(counts["vcd"]), int(counts["unannotated"])
    if annotated == 0 or unannotated != 0:
        fail(f"{unannotated} pins without simulated activity, {annotated} with it")
    total = re.search(r"^Total\s+\S+\s+\S+\s+\S+\s+(\S+)", power, re.M)
    if not total or float(total.group(1)) <= 0:
        fail("power.rpt has no total power above zero")
    liberty_mw = float(total.group(1)) * 1e3
    counted_mw, added_mw = sram_added(f"{folder}/sram.rpt", idle_mw)
    srams = len(counted_mw)
    power_mw = liberty_mw + added_mw
    instances, table_mw = instance_table(f"{folder}/instances.tsv", counted_mw)
    if abs(table_mw - power_mw) > 1e-4 * power_mw:
        fail(f"instances.tsv adds up to {table_mw:.4f} mW, not to the workload's {power_mw:.4f} mW")

    lines = [f"shift workload: {power_mw:.2f} mW at TT ({liberty_mw:.2f} mW by Liberty, {srams} SRAMs idle at "
             f"{idle_mw} mW more each), {annotated} pins with simulated activity, {instances} instances solved",
             f"limit {limit:.2f}% of {supply:.3f} V at the workload's power ({limit * SCALE:.2f}% at {SCALE} times it)",
             f"{'case':<10} {'net':<4} {'pins':>7} {'drop mV':>8} {'drop %':>7} {'x1.25 %':>8}  worst pin",
             ]
    misses = 0
    for case in cases:
        for net in ("VDD", "VSS"):
            (drop, inst, x, y), pins = worst_drop(f"{folder}/{case}/{net}.voltage.csv", net, supply)
            pct = 100.0 * drop / supply
            verdict = "" if pct <= limit else "  OVER LIMIT"
            misses += pct > limit
            lines.append(f"{case:<10} {net:<4} {pins:>7} {drop * 1e3:>8.2f} {pct:>7.3f} {pct * SCALE:>8.3f}  "
                         f"{inst} at ({x}, {y}){verdict}")
    lines.append("ir_shift: PASS" if misses == 0 else f"ir_shift: FAIL, {misses} over the limit")
    with open(f"{folder}/ir_shift.rpt", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
