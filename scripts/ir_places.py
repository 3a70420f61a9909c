#!/usr/bin/env python3
"""Static IR drop of a workload at named bump alignments, with sign-off's solver model.

    ir_places.py --runner CMD --def FINAL.def --power POWER.tsv --sram SRAM --out DIR [--supply 0.7]
                 [--limit 2.4] [--scale 'LAYER FACTOR ...'] NAME:DX:DY [NAME:DX:DY ...]

For each place (the arrays moved by DX, DY um from the planned one), flow/ir_sweep.tcl writes the
[power] sources file that sign-off's ir check takes (-D bumps=DIR/feeds/NAME.toml), and solves both
rails on the DEF with the instance powers of POWER.tsv and each SRAM's allowance from SRAM (mW, or a
sign-off configuration whose [power] macro_mw gives it). Prints one line per place and rail and fails
when a solve fails or a drop is over the limit.
"""

import argparse
import csv
import os
import shlex
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from ir_sweep import sram_allowance  # noqa: E402

SCRIPT = Path(__file__).resolve().parent.parent / "flow" / "ir_sweep.tcl"


def fail(message):
    sys.exit(f"ir_places: FAIL {message}")


def run(runner, environment, log_path):
    with open(log_path, "w") as log:
        result = subprocess.run(shlex.split(runner) + [str(SCRIPT)], env={**os.environ, **environment},
                                stdout=log, stderr=subprocess.STDOUT)
    text = log_path.read_text(errors="replace")
    if result.returncode != 0 or "ir_sweep: done" not in text:
        fail(f"{log_path} ended with {result.returncode}:\n" + "\n".join(text.splitlines()[-10:]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--runner", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--power", required=True)
    parser.add_argument("--sram", required=True)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--limit", type=float, default=2.4)
    parser.add_argument("--scale", default="", help="layer resistance factors for sizing, as 'M7 0.5 M5 0.5'")
    parser.add_argument("places", nargs="+")
    args = parser.parse_args()

    places = []
    for text in args.places:
        try:
            name, dx, dy = text.split(":")
            places.append((name, float(dx), float(dy)))
        except ValueError:
            fail(f"place {text} is not NAME:DX:DY")
    args.out.mkdir(parents=True, exist_ok=True)
    database = str(Path(args.def_path).resolve())
    for path in (args.def_path, args.power):
        if not Path(path).is_file():
            fail(f"no file {path}")

    # Feed files for sign-off
    places_file = args.out / "feeds.places"
    places_file.write_text("".join(f"{name} {dx} {dy}\n" for name, dx, dy in places))
    run(args.runner, {"IR_SWEEP_MODE": "feeds", "IR_SWEEP_DB": database, "IR_SWEEP_PLACES": str(places_file.resolve()),
                      "IR_SWEEP_OUT": str((args.out / "feeds").resolve())}, args.out / "feeds.log")

    # Both rails at every place
    solve_places = args.out / "solve.places"
    solve_places.write_text("".join(f"{index} {dx} {dy}\n" for index, (_, dx, dy) in enumerate(places)))
    misses = 0
    lines = []
    for rail in ("VDD", "VSS"):
        table = args.out / f"{rail}.tsv"
        run(args.runner, {"IR_SWEEP_MODE": "solve", "IR_SWEEP_DB": database, "IR_SWEEP_NET": rail,
                          "IR_SWEEP_PLACES": str(solve_places.resolve()), "IR_SWEEP_POWER": str(Path(args.power).resolve()),
                          "IR_SWEEP_MACRO_MW": sram_allowance(args.sram), "IR_SWEEP_SUPPLY_V": str(args.supply),
                          "IR_SWEEP_OUT": str(table.resolve()), "IR_SWEEP_LAYER_SCALE": args.scale},
            args.out / f"{rail}.log")
        with open(table, newline="") as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
        if len(rows) != len(places):
            fail(f"{table} has {len(rows)} places, expected {len(places)}")
        for row in rows:
            name, dx, dy = places[int(row["group"])]
            cell = 100 * float(row["cell_drop_v"]) / args.supply
            macro = 100 * float(row["macro_drop_v"]) / args.supply
            worst = max(cell, macro)
            where = row["cell"] if cell >= macro else row["macro"]
            verdict = "PASS" if worst <= args.limit else "FAIL"
            misses += verdict == "FAIL"
            lines.append(f"ir_places: {verdict} {rail} {name} ({dx}, {dy}): {worst:.3f}% at {where} "
                         f"(cells {cell:.3f}%, SRAMs {macro:.3f}%, limit {args.limit}%)")
    print("\n".join(lines))
    (args.out / "ir_places.rpt").write_text("\n".join(lines) + "\n")
    if misses:
        fail(f"{misses} drops over the limit")
    print("ir_places: PASS")


if __name__ == "__main__":
    main()
