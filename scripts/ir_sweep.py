#!/usr/bin/env python3
"""Static IR drop of both rails over every bump alignment within one pitch, judged against the limit.

Usage: ir_sweep.py --runner CMD --db DB --out DIR --workload NAME POWER.tsv SRAM [--workload ...]
                   [--rails VDD VSS] [--procs 8] [--step 2.5] [--refine 3] [--supply 0.7]
                   [--limit 2.4] [--band 0] [--margin 0.2] [--macros MACROS.rpt]

flow/ir_sweep.tcl plans the alignments (bump feed events along x and y, and samples between them
along y), then solves each distinct set of feed points once per rail and workload, in up to --procs
processes of one thread that each load the database once. SRAM is the allowance added to every
SRAM macro's power from the table, in mW, or a sign-off configuration whose [power] macro_mw gives
it per macro. A second round samples y five times more densely around the --refine worst places of
each rail and workload. Writes DIR/ir_sweep.csv (every alignment), DIR/ir_sweep.rpt (summary and
verdict) and, with --macros, a drop map of each rail's worst place. Exits 1 when a drop exceeds
--limit less --band, or when anything could not be solved or read.
"""
import argparse
import csv
import os
import shlex
import subprocess
import sys
import time
import tomllib
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent.parent / "flow" / "ir_sweep.tcl"
MAP_SCRIPT = Path(__file__).resolve().parent / "ir_map.py"


def fail(message):
    print(f"ir_sweep: FAIL {message}")
    sys.exit(1)


def sram_allowance(spec):
    try:
        return f"* {float(spec)}"
    except ValueError:
        pass
    try:
        with open(spec, "rb") as handle:
            table = tomllib.load(handle).get("power", {}).get("macro_mw", {})
    except OSError as error:
        fail(f"cannot read the SRAM allowance: {error}")
    if not table:
        fail(f"{spec} has no [power] macro_mw")
    return " ".join(f"{master} {float(mw)}" for master, mw in table.items())


def run_jobs(jobs, runner, procs, folder):
    """Runs each job (name, environment) with at most procs at once; every one must finish."""
    pending, running, started = list(jobs), [], time.time()
    while pending or running:
        while pending and len(running) < procs:
            name, extra = pending.pop(0)
            log = open(folder / f"{name}.log", "w")
            command = shlex.split(runner) + [str(SCRIPT)]
            running.append((name, subprocess.Popen(command, env={**os.environ, **extra}, stdout=log,
                                                   stderr=subprocess.STDOUT), log))
        time.sleep(0.5)
        for job in list(running):
            name, process, log = job
            if process.poll() is None:
                continue
            log.close()
            running.remove(job)
            text = (folder / f"{name}.log").read_text(errors="replace")
            if process.returncode != 0 or "ir_sweep: done" not in text:
                tail = "\n".join(text.splitlines()[-10:])
                fail(f"solver job {name} ended with {process.returncode}:\n{tail}")
    return time.time() - started


def read_results(path):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    return rows


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("--runner", required=True)
    parser.add_argument("--db", required=True)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--workload", nargs=3, action="append", required=True, metavar=("NAME", "POWER", "SRAM"))
    parser.add_argument("--rails", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--procs", type=int, default=8)
    parser.add_argument("--step", type=float, default=2.5)
    parser.add_argument("--refine", type=int, default=3)
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--limit", type=float, default=2.4)
    parser.add_argument("--band", type=float, default=0.0)
    parser.add_argument("--margin", type=float, default=0.2)
    parser.add_argument("--macros")
    args = parser.parse_args()

    out = args.out
    work = out / "work"
    work.mkdir(parents=True, exist_ok=True)
    for workload, power, _ in args.workload:
        if not Path(power).is_file():
            fail(f"no power table for {workload}: {power}")
    if not Path(args.db).is_file():
        fail(f"no database {args.db}")
    common = {"IR_SWEEP_DB": str(Path(args.db).resolve()), "IR_SWEEP_SUPPLY_V": str(args.supply)}

    # Plan
    plan_path = out / "plan.tsv"
    run_jobs([("plan", {**common, "IR_SWEEP_MODE": "plan", "IR_SWEEP_OUT": str(plan_path.resolve()),
                        "IR_SWEEP_STEP_UM": str(args.step)})], args.runner, 1, work)
    plan = [row for row in read_results(plan_path) if row["net"] in args.rails]
    if not plan:
        fail(f"{plan_path} plans no alignment")

    # First round: each distinct feed set of each rail, for each workload
    def round_jobs(label, places_by_rail):
        jobs = []
        combos = [(rail, workload) for rail in args.rails for workload in args.workload]
        chunks = max(1, args.procs // len(combos))
        for rail, (workload, power, sram) in combos:
            places = places_by_rail[rail]
            for index in range(chunks):
                part = places[index::chunks]
                if not part:
                    continue
                name = f"{label}_{rail}_{workload}_{index}"
                (work / f"{name}.places").write_text("".join(f"{group} {dx} {dy}\n" for group, dx, dy in part))
                jobs.append((name, {**common, "IR_SWEEP_MODE": "solve", "IR_SWEEP_NET": rail,
                                    "IR_SWEEP_PLACES": str((work / f"{name}.places").resolve()),
                                    "IR_SWEEP_OUT": str((work / f"{name}.tsv").resolve()),
                                    "IR_SWEEP_POWER": str(Path(power).resolve()),
                                    "IR_SWEEP_MACRO_MW": sram_allowance(sram)}))
        return jobs

    def collect(jobs):
        solved = {}
        for name, extra in jobs:
            _, rail, workload, _ = name.split("_", 3)
            rows = read_results(extra["IR_SWEEP_OUT"])
            listed = len(Path(extra["IR_SWEEP_PLACES"]).read_text().splitlines())
            if len(rows) != listed:
                fail(f"job {name} solved {len(rows)} of {listed} places")
            for row in rows:
                solved[(rail, workload, row["group"])] = row
        return solved

    representatives = {rail: [] for rail in args.rails}
    seen = set()
    for row in plan:
        if (row["net"], row["group"]) not in seen:
            seen.add((row["net"], row["group"]))
            representatives[row["net"]].append((row["group"], row["dx"], row["dy"]))
    jobs = round_jobs("grid", representatives)
    seconds = run_jobs(jobs, args.runner, args.procs, work)
    solved = collect(jobs)
    solves = len(solved)
    print(f"ir_sweep: grid round, {solves} solves in {seconds:.0f} s")

    table = []
    for row in plan:
        for workload, _, _ in args.workload:
            result = solved.get((row["net"], workload, row["group"]))
            if result is None:
                fail(f"no solve of {row['net']} {workload} at ({row['dx']}, {row['dy']})")
            table.append({"rail": row["net"], "workload": workload, "dx": row["dx"], "dy": row["dy"],
                          "kind": f"{row['x_kind']} x, {row['y_kind']} y", **result})

    # Second round: y five times as dense within one step of the worst places of each rail and workload
    def drop(entry):
        return max(float(entry["cell_drop_v"]), float(entry["macro_drop_v"]))

    refine = {rail: [] for rail in args.rails}
    chosen = set()
    for rail in args.rails:
        for workload, _, _ in args.workload:
            ranked = sorted((entry for entry in table if entry["rail"] == rail and entry["workload"] == workload),
                            key=drop, reverse=True)
            picked = []
            for entry in ranked:
                if (entry["dx"], entry["dy"]) not in picked:
                    picked.append((entry["dx"], entry["dy"]))
                if len(picked) == args.refine:
                    break
            for dx, dy in picked:
                for index in range(-4, 5):
                    if index == 0:
                        continue
                    new_dy = f"{float(dy) + index * args.step / 5:.4f}"
                    if (rail, dx, new_dy) not in chosen:
                        chosen.add((rail, dx, new_dy))
                        refine[rail].append((f"r{len(chosen)}", dx, new_dy))
    if args.refine > 0:
        jobs = round_jobs("refine", refine)
        seconds = run_jobs(jobs, args.runner, args.procs, work)
        refined = collect(jobs)
        solves += len(refined)
        print(f"ir_sweep: refinement round, {len(refined)} solves in {seconds:.0f} s")
        for (rail, workload, group), result in refined.items():
            table.append({"rail": rail, "workload": workload, "dx": result["dx"], "dy": result["dy"],
                          "kind": "refinement", **result})

    # Table of every alignment
    columns = ["rail", "workload", "dx", "dy", "kind", "bumps", "feeds", "worst_mv", "worst_pct", "cell_mv",
               "cell_pct", "cell", "cell_x", "cell_y", "macro_mv", "macro_pct", "macro", "macro_x", "macro_y"]
    with open(out / "ir_sweep.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["# Generated by scripts/ir_sweep.py: static drop at every bump alignment"])
        writer.writerow(columns)
        for entry in sorted(table, key=lambda e: (e["rail"], e["workload"], float(e["dx"]), float(e["dy"]))):
            cell, macro = float(entry["cell_drop_v"]), float(entry["macro_drop_v"])
            writer.writerow([entry["rail"], entry["workload"], entry["dx"], entry["dy"], entry["kind"],
                             entry["bumps"], entry["feeds"], f"{max(cell, macro) * 1e3:.3f}",
                             f"{100 * max(cell, macro) / args.supply:.3f}", f"{cell * 1e3:.3f}",
                             f"{100 * cell / args.supply:.3f}", entry["cell"], entry["x"], entry["y"],
                             f"{macro * 1e3:.3f}", f"{100 * macro / args.supply:.3f}", entry["macro"],
                             entry["macro_x"], entry["macro_y"]])

    # Summary and verdict
    bar = args.limit - args.band
    lines = [f"{solves} solves over {len(table)} alignments; limit {args.limit:.2f}% of {args.supply} V less a "
             f"band of {args.band:.2f}%, so {bar:.2f}%; margin band {args.margin:.2f}% below that",
             f"{'rail':<4} {'workload':<8} {'worst %':>8} {'cells %':>8} {'macros %':>9} {'dy step %':>10}  "
             f"worst place (dx, dy) and pin"]
    misses = 0
    worst_places = {}
    for rail in args.rails:
        for workload, _, _ in args.workload:
            entries = [entry for entry in table if entry["rail"] == rail and entry["workload"] == workload]
            worst = max(entries, key=drop)
            cells = max(float(entry["cell_drop_v"]) for entry in entries)
            macros = max(float(entry["macro_drop_v"]) for entry in entries)
            # Largest change between neighbouring y samples at one dx, which bounds how far a place
            # between samples can lie above them only if the drop is that smooth in between
            by_dx = {}
            for entry in entries:
                by_dx.setdefault(entry["dx"], []).append((float(entry["dy"]), drop(entry)))
            step_change = 0.0
            for samples in by_dx.values():
                samples.sort()
                step_change = max([step_change] + [abs(b[1] - a[1]) for a, b in zip(samples, samples[1:])])
            pct = 100 * drop(worst) / args.supply
            pin = worst["cell"] if float(worst["cell_drop_v"]) >= float(worst["macro_drop_v"]) else worst["macro"]
            lines.append(f"{rail:<4} {workload:<8} {pct:>8.3f} {100 * cells / args.supply:>8.3f} "
                         f"{100 * macros / args.supply:>9.3f} {100 * step_change / args.supply:>10.3f}  "
                         f"({worst['dx']}, {worst['dy']}) {pin}")
            if worst_places.get(rail) is None or pct > worst_places[rail][0]:
                worst_places[rail] = (pct, workload, worst["dx"], worst["dy"])
            over = [entry for entry in entries if 100 * drop(entry) / args.supply > bar]
            near = [entry for entry in entries if bar - args.margin < 100 * drop(entry) / args.supply <= bar]
            misses += len(over)
            lines.append(f"     {len(over)} alignments over {bar:.2f}%, {len(near)} within {args.margin:.2f}% below it")
    lines.append("ir_sweep: PASS" if misses == 0 else f"ir_sweep: FAIL, {misses} rail alignments over {bar:.2f}%")
    (out / "ir_sweep.rpt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

    # Drop maps at each rail's worst place, both rails solved there for that workload
    if args.macros:
        for rail, (_, workload, dx, dy) in worst_places.items():
            spec = next(item for item in args.workload if item[0] == workload)
            jobs = []
            for net in ("VDD", "VSS"):
                name = f"map_{net}_{workload}_{rail}"
                (work / f"{name}.places").write_text(f"map {dx} {dy}\n")
                jobs.append((name, {**common, "IR_SWEEP_MODE": "solve", "IR_SWEEP_NET": net,
                                    "IR_SWEEP_PLACES": str((work / f"{name}.places").resolve()),
                                    "IR_SWEEP_OUT": str((work / f"{name}.tsv").resolve()),
                                    "IR_SWEEP_POWER": str(Path(spec[1]).resolve()),
                                    "IR_SWEEP_MACRO_MW": sram_allowance(spec[2])}))
            run_jobs(jobs, args.runner, args.procs, work)
            picture = out / f"ir_sweep_{rail}_worst.png"
            subprocess.run([sys.executable, str(MAP_SCRIPT), str(work / f"map_VDD_{workload}_{rail}.worst.csv"),
                            str(work / f"map_VSS_{workload}_{rail}.worst.csv"),
                            str(work / f"map_VDD_{workload}_{rail}.worst.toml"), args.macros, str(args.supply),
                            str(args.limit), str(picture)], check=True)
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
