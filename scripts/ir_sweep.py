#!/usr/bin/env python3
"""Static IR drop of both rails over every bump alignment within one pitch, judged against the limit.

Usage: ir_sweep.py --runner CMD --db DB --confirm-runner CMD --confirm-db DB --out DIR
                   --workload NAME POWER.tsv SRAM [--workload ...] [--rails VDD VSS] [--procs 8]
                   [--step 5] [--refine 3] [--fine 0.2] [--confirm 20] [--confirm-fine 0.04]
                   [--supply 0.7] [--limit 2.4] [--macros MACROS.rpt] [--bar-rounds 3] [--resume]

SRAM is the allowance added to every SRAM macro's power from the table, in mW, or a sign-off
configuration whose [power] macro_mw gives it per macro.
"""
import argparse
import csv
import math
import os
import shlex
import subprocess
import sys
import time
import tomllib
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent.parent / "flow" / "ir_sweep.tcl"
MAP_SCRIPT = Path(__file__).resolve().parent / "ir_map.py"
resume = False

# Bump pitch of flow/bump_feeds.tcl. Places are kept modulo the pitch, where the arrays repeat.
PITCH_UM = 50.0
# The planned place and the one shifted by half a pitch, which sign-off's own runs use
ANCHORS = [(0.0, 0.0), (25.0, 25.0)]


def fail(message):
    print(f"ir_sweep: FAIL {message}")
    sys.exit(1)


def place(value):
    wrapped = round(float(value) % PITCH_UM, 4)
    return f"{0.0 if wrapped >= PITCH_UM else wrapped:.4f}"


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


def run_jobs(jobs, procs, folder):
    """Runs each job (name, runner, environment) with at most procs at once; every one must finish.
    With --resume, a job whose log says it finished is not run again."""
    pending, running, started = list(jobs), [], time.time()
    while pending or running:
        while pending and len(running) < procs:
            name, runner, extra = pending.pop(0)
            log_path = folder / f"{name}.log"
            if resume and log_path.is_file() and "ir_sweep: done" in log_path.read_text(errors="replace"):
                continue
            log = open(folder / f"{name}.log", "w")
            command = shlex.split(runner) + [str(SCRIPT)]
            try:
                process = subprocess.Popen(command, env={**os.environ, **extra}, stdout=log, stderr=subprocess.STDOUT)
            except OSError as error:
                fail(f"cannot start {runner} for job {name}: {error}")
            running.append((name, process, log))
        time.sleep(0.5)
        for job in list(running):
            name, process, log = job
            if process.poll() is None:
                continue
            log.close()
            running.remove(job)
            text = (folder / f"{name}.log").read_text(errors="replace")
            if process.returncode != 0 or "ir_sweep: done" not in text:
                for _, other, _ in running:
                    other.kill()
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
    parser.add_argument("--confirm-runner", required=True)
    parser.add_argument("--confirm-db", required=True)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--workload", nargs=3, action="append", required=True, metavar=("NAME", "POWER", "SRAM"))
    parser.add_argument("--rails", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--procs", type=int, default=8)
    parser.add_argument("--step", type=float, default=5.0)
    parser.add_argument("--refine", type=int, default=3)
    parser.add_argument("--fine", type=float, default=0.2)
    parser.add_argument("--confirm", type=int, default=20)
    parser.add_argument("--confirm-fine", type=float, default=0.04)
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--limit", type=float, default=2.4)
    parser.add_argument("--macros")
    parser.add_argument("--bar-rounds", type=int, default=3)
    parser.add_argument("--resume", action="store_true")
    args = parser.parse_args()
    global resume
    resume = args.resume
    if args.confirm < 1:
        fail("--confirm must be at least 1")

    out = args.out
    work = out / "work"
    work.mkdir(parents=True, exist_ok=True)
    for workload, power, _ in args.workload:
        if not Path(power).is_file():
            fail(f"no power table for {workload}: {power}")
    for path in (args.db, args.confirm_db):
        if not Path(path).is_file():
            fail(f"no database {path}")
    workloads = {name: (power, sram) for name, power, sram in args.workload}
    fast = (args.runner, str(Path(args.db).resolve()))
    model = (args.confirm_runner, str(Path(args.confirm_db).resolve()))
    supply_env = {"IR_SWEEP_SUPPLY_V": str(args.supply)}

    def percent(volts):
        return 100 * volts / args.supply

    # Plan
    plan_path = out / "plan.tsv"
    run_jobs([("plan", fast[0], {**supply_env, "IR_SWEEP_DB": fast[1], "IR_SWEEP_MODE": "plan",
                                 "IR_SWEEP_OUT": str(plan_path.resolve()), "IR_SWEEP_STEP_UM": str(args.step)})],
             1, work)
    plan = [row for row in read_results(plan_path) if row["net"] in args.rails]
    if not plan:
        fail(f"{plan_path} plans no alignment")

    # Jobs of one round: places maps (rail, workload) to (group, dx, dy) lines, which are split into
    # three jobs a process, in proportion to their counts, so that a long job does not finish alone
    def round_jobs(label, places, solver):
        counts = {key: len(lines) for key, lines in places.items() if lines}
        total = sum(counts.values())
        target = 3 * args.procs
        shares = {key: max(1, math.floor(target * count / total)) for key, count in counts.items()}
        spare = target - sum(shares.values())
        for key in sorted(counts, key=lambda k: target * counts[k] / total - shares[k], reverse=True)[:max(0, spare)]:
            shares[key] += 1
        jobs = []
        for (rail, workload), lines in places.items():
            if not lines:
                continue
            chunks = min(len(lines), shares[(rail, workload)])
            power, sram = workloads[workload]
            for index in range(chunks):
                name = f"{label}_{rail}_{workload}_{index}"
                (work / f"{name}.places").write_text("".join(f"{group} {dx} {dy}\n"
                                                             for group, dx, dy in lines[index::chunks]))
                jobs.append((name, solver[0], {**supply_env, "IR_SWEEP_DB": solver[1], "IR_SWEEP_MODE": "solve",
                                               "IR_SWEEP_NET": rail,
                                               "IR_SWEEP_PLACES": str((work / f"{name}.places").resolve()),
                                               "IR_SWEEP_OUT": str((work / f"{name}.tsv").resolve()),
                                               "IR_SWEEP_POWER": str(Path(power).resolve()),
                                               "IR_SWEEP_MACRO_MW": sram_allowance(sram)}))
        return jobs

    def solve_round(label, places, solver):
        jobs = round_jobs(label, places, solver)
        seconds = run_jobs(jobs, args.procs, work)
        solved = {}
        for name, _, extra in jobs:
            _, rail, workload, _ = name.split("_", 3)
            rows = read_results(extra["IR_SWEEP_OUT"])
            listed = len(Path(extra["IR_SWEEP_PLACES"]).read_text().splitlines())
            if len(rows) != listed:
                fail(f"job {name} solved {len(rows)} of {listed} places")
            for row in rows:
                solved[(rail, workload, row["group"])] = row
        print(f"ir_sweep: {label} round, {len(solved)} solves in {seconds:.0f} s")
        timing.append((label, len(solved), seconds))
        return solved

    timing = []
    table = {}

    def add(rail, workload, kind, result):
        key = (rail, workload, place(result["dx"]), place(result["dy"]))
        table[key] = {**result, "rail": rail, "workload": workload, "dx": key[2], "dy": key[3], "kind": kind}

    # Grid round: each distinct feed set of each rail, for each workload
    representatives = {rail: [] for rail in args.rails}
    seen = set()
    for row in plan:
        if (row["net"], row["group"]) not in seen:
            seen.add((row["net"], row["group"]))
            representatives[row["net"]].append((row["group"], row["dx"], row["dy"]))
    solved = solve_round("grid", {(rail, workload): representatives[rail] for rail in args.rails
                                  for workload in workloads}, fast)
    for row in plan:
        for workload in workloads:
            result = solved.get((row["net"], workload, row["group"]))
            if result is None:
                fail(f"no solve of {row['net']} {workload} at ({row['dx']}, {row['dy']})")
            add(row["net"], workload, f"{row['x_kind']} x, {row['y_kind']} y", {**result, "dx": row["dx"],
                                                                                  "dy": row["dy"]})

    def cell(entry):
        return float(entry["cell_drop_v"])

    def sram(entry):
        return float(entry["macro_drop_v"])

    def ranked(rail, workload, figure):
        entries = [entry for entry in table.values() if entry["rail"] == rail and entry["workload"] == workload]
        return sorted(entries, key=figure, reverse=True)

    # New places of one rail are solved for every workload, and each is solved once
    def new_places(label, wanted):
        places = {(rail, workload): [] for rail in args.rails for workload in workloads}
        taken = {(rail, dx, dy) for rail, _, dx, dy in table}
        for rail, dx, dy in wanted:
            dx, dy = place(dx), place(dy)
            if (rail, dx, dy) in taken:
                continue
            taken.add((rail, dx, dy))
            for workload in workloads:
                places[(rail, workload)].append((f"{label}{len(taken)}", dx, dy))
        return places

    def refine_round(label, centres, spacing, count, kind):
        wanted = [(rail, dx, float(dy) + index * spacing) for rail, dx, dy in centres
                  for index in range(-count, count + 1) if index != 0]
        places = new_places(label[0], wanted)
        if any(places.values()):
            for (rail, workload, _), result in solve_round(label, places, fast).items():
                add(rail, workload, kind, result)

    # Refinement round: y five times as dense within one step of the worst places by total drop
    centres = []
    for rail in args.rails:
        for workload in workloads:
            for entry in ranked(rail, workload, lambda e: max(cell(e), sram(e)))[:args.refine]:
                centres.append((rail, entry["dx"], entry["dy"]))
    refine_round("refinement", centres, args.step / 5, 4, "refinement")

    # Fine round: y every --fine um within one refinement step of the worst places by cell drop and
    # by SRAM drop, and the anchors
    windows = []
    for rail in args.rails:
        for workload in workloads:
            for figure in (cell, sram):
                for entry in ranked(rail, workload, figure)[:args.refine]:
                    windows.append((rail, workload, entry["dx"], entry["dy"], figure))
    span = max(1, round(args.step / 5 / args.fine))
    refine_round("fine", [(rail, dx, dy) for rail, _, dx, dy, _ in windows], args.fine, span, "fine")
    anchors = new_places("a", [(rail, dx, dy) for rail in args.rails for dx, dy in ANCHORS])
    if any(anchors.values()):
        for (rail, workload, _), result in solve_round("anchor", anchors, fast).items():
            add(rail, workload, "anchor", result)

    # Local peaks along y of each window: a sample at least as high as its neighbours at the same dx
    def peaks(rail, workload, dx, figure):
        samples = sorted((entry for entry in table.values() if entry["rail"] == rail and entry["workload"] == workload
                          and entry["dx"] == dx), key=lambda e: float(e["dy"]))
        found = []
        for index, entry in enumerate(samples):
            before, after = samples[index - 1], samples[(index + 1) % len(samples)]
            if figure(entry) > figure(before) and figure(entry) >= figure(after):
                found.append(entry)
        return found

    def distance(a, b):
        gap = abs(float(a) - float(b)) % PITCH_UM
        return min(gap, PITCH_UM - gap)

    # Confirmation round: sign-off's solver model at the worst places by cell and by SRAM drop, the
    # fine round's local peaks and the anchors
    reasons = {}
    for rail in args.rails:
        for workload in workloads:
            for figure, label in ((cell, "cell rank"), (sram, "SRAM rank")):
                for entry in ranked(rail, workload, figure)[:args.confirm]:
                    reasons.setdefault((rail, workload, entry["dx"], entry["dy"]), []).append(label)
    for rail, workload, dx, dy, figure in windows:
        label = "cell peak" if figure is cell else "SRAM peak"
        for entry in peaks(rail, workload, dx, figure):
            if distance(entry["dy"], dy) <= span * args.fine + 1e-6:
                reasons.setdefault((rail, workload, entry["dx"], entry["dy"]), []).append(label)
    for rail in args.rails:
        for workload in workloads:
            for dx, dy in ANCHORS:
                reasons.setdefault((rail, workload, place(dx), place(dy)), []).append("anchor")
    def confirm(label, wanted):
        places = {(rail, workload): [] for rail in args.rails for workload in workloads}
        for index, (rail, workload, dx, dy) in enumerate(sorted(wanted)):
            places[(rail, workload)].append((f"c{index}", dx, dy))
        for (rail, workload, _), result in solve_round(label, places, model).items():
            key = (rail, workload, place(result["dx"]), place(result["dy"]))
            if key not in table:
                fail(f"confirmed place {key} has no solve of the layout tool")
            table[key]["confirmed"] = result
            table[key]["reasons"] = sorted(set(wanted[key]))
        missing = [key for key in wanted if "confirmed" not in table.get(key, {})]
        if missing:
            fail(f"{len(missing)} places were not confirmed, first {missing[0]}")

    confirm("confirmation", reasons)

    # Close round: sign-off's model reads steps along y that the layout tool does not show and that
    # fall between fine samples, so y is sampled every --confirm-fine um, in both solvers, within one
    # fine step of the worst confirmed places by cell and by SRAM drop
    centres = []
    for rail in args.rails:
        for workload in workloads:
            checked = [entry for entry in table.values()
                       if entry["rail"] == rail and entry["workload"] == workload and "confirmed" in entry]
            for figure in (cell, sram):
                worst = max(checked, key=lambda e: figure(e["confirmed"]))
                centres.append((rail, workload, worst["dx"], worst["dy"]))
    count = max(1, round(args.fine / args.confirm_fine))
    refine_round("close", [(rail, dx, dy) for rail, _, dx, dy in set(centres)], args.confirm_fine, count, "close")
    wanted = {}
    for rail, workload, dx, dy in centres:
        for index in range(-count, count + 1):
            key = (rail, workload, dx, place(float(dy) + index * args.confirm_fine))
            if key in table and "confirmed" not in table[key]:
                wanted.setdefault(key, []).append("close to the worst")
    if wanted:
        confirm("closeconfirmation", wanted)

    # Bar rounds: an unconfirmed place whose layout-tool cell figure lies over its bar (the limit less
    # the band of the judgement below), or whose SRAM figure ranks within the --confirm worst, is solved
    # in sign-off's model too, so that the verdict rests on that model's figure there. A new
    # confirmation can widen the band, so the rounds repeat, at most --bar-rounds times; whatever is
    # still over its bar after them is judged as before and fails
    def over_bar():
        wanted = {}
        for rail in args.rails:
            for workload in workloads:
                entries = [e for e in table.values() if e["rail"] == rail and e["workload"] == workload]
                checked = [e for e in entries if "confirmed" in e]
                band = percent(max(0.0, max(cell(e["confirmed"]) - cell(e) for e in checked)))
                kth = percent(sram(ranked(rail, workload, sram)[min(args.confirm, len(entries)) - 1]))
                for e in entries:
                    if "confirmed" in e:
                        continue
                    key = (rail, workload, e["dx"], e["dy"])
                    if percent(cell(e)) > args.limit - band:
                        wanted.setdefault(key, []).append("cell over its bar")
                    if percent(sram(e)) > kth:
                        wanted.setdefault(key, []).append("SRAM over its rank")
        return wanted

    for index in range(1, args.bar_rounds + 1):
        wanted = over_bar()
        if not wanted:
            break
        confirm(f"bar{index}", wanted)

    # Table of every alignment
    columns = ["rail", "workload", "dx", "dy", "kind", "bumps", "feeds", "cell_mv", "cell_pct", "cell", "cell_x",
               "cell_y", "macro_mv", "macro_pct", "macro", "macro_x", "macro_y", "confirmed_for",
               "confirmed_cell_mv", "confirmed_cell_pct", "confirmed_cell", "confirmed_macro_mv",
               "confirmed_macro_pct", "confirmed_macro", "cell_offset_mv", "macro_offset_mv"]
    with open(out / "ir_sweep.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["# Generated by scripts/ir_sweep.py: static drop at every bump alignment, with sign-off's "
                         "solver model at the confirmed places"])
        writer.writerow(columns)
        for entry in sorted(table.values(), key=lambda e: (e["rail"], e["workload"], float(e["dx"]), float(e["dy"]))):
            row = [entry["rail"], entry["workload"], entry["dx"], entry["dy"], entry["kind"], entry["bumps"],
                   entry["feeds"], f"{cell(entry) * 1e3:.3f}", f"{percent(cell(entry)):.3f}", entry["cell"],
                   entry["x"], entry["y"], f"{sram(entry) * 1e3:.3f}", f"{percent(sram(entry)):.3f}",
                   entry["macro"], entry["macro_x"], entry["macro_y"]]
            if "confirmed" in entry:
                check = entry["confirmed"]
                row += ["; ".join(entry["reasons"]), f"{cell(check) * 1e3:.3f}", f"{percent(cell(check)):.3f}",
                        check["cell"], f"{sram(check) * 1e3:.3f}", f"{percent(sram(check)):.3f}", check["macro"],
                        f"{(cell(check) - cell(entry)) * 1e3:+.3f}", f"{(sram(check) - sram(entry)) * 1e3:+.3f}"]
            else:
                row += [""] * 9
            writer.writerow(row)

    # Judgement of each rail and workload. Confirmed places are held to the limit. Elsewhere the cell
    # figure is held to the limit less the band, the largest amount by which the layout tool read a
    # confirmed place's cells below sign-off's model. The layout tool's SRAM figures are far from
    # that model's, so unconfirmed SRAM figures are judged by ranking only: every one above the
    # K-th worst must have been confirmed.
    lines = [f"{sum(count for _, count, _ in timing)} solves over {len(table)} alignments, "
             f"{sum('confirmed' in entry for entry in table.values())} of them confirmed with sign-off's solver model; limit {args.limit:.2f}% of "
             f"{args.supply} V",
             "SRAM figures of unconfirmed places are judged by ranking only: every place that the layout tool "
             f"ranks within the {args.confirm} worst SRAM figures must be confirmed",
             "offsets are sign-off's model less the layout tool, in mV, at the confirmed places",
             f"{'rail':<4} {'workload':<8} {'places':>6} {'cells %':>8}  {'place (dx, dy)':<18} {'SRAMs %':>8}  "
             f"{'place (dx, dy)':<18} {'cell offset':>15} {'SRAM offset':>15}"]
    misses = 0
    worst_places = {}
    feeds = {}
    for rail in args.rails:
        for workload in workloads:
            entries = [entry for entry in table.values() if entry["rail"] == rail and entry["workload"] == workload]
            checked = [entry for entry in entries if "confirmed" in entry]
            unchecked = [entry for entry in entries if "confirmed" not in entry]
            cell_offsets = [cell(e["confirmed"]) - cell(e) for e in checked]
            sram_offsets = [sram(e["confirmed"]) - sram(e) for e in checked]
            worst_cell = max(checked, key=lambda e: cell(e["confirmed"]))
            worst_sram = max(checked, key=lambda e: sram(e["confirmed"]))
            lines.append(f"{rail:<4} {workload:<8} {len(checked):>6} {percent(cell(worst_cell['confirmed'])):>8.3f}  "
                         f"{'(' + worst_cell['dx'] + ', ' + worst_cell['dy'] + ')':<18} "
                         f"{percent(sram(worst_sram['confirmed'])):>8.3f}  "
                         f"{'(' + worst_sram['dx'] + ', ' + worst_sram['dy'] + ')':<18} "
                         f"{min(cell_offsets) * 1e3:>+6.2f} to {max(cell_offsets) * 1e3:>+5.2f} "
                         f"{min(sram_offsets) * 1e3:>+6.2f} to {max(sram_offsets) * 1e3:>+5.2f}")
            lines.append(f"     worst pins {worst_cell['confirmed']['cell']} and {worst_sram['confirmed']['macro']}; "
                         f"layout tool's worst: cells {percent(max(map(cell, entries))):.3f}%, SRAMs "
                         f"{percent(max(map(sram, entries))):.3f}%")

            band = percent(max(0.0, max(cell_offsets)))
            bar = args.limit - band
            over = [e for e in checked if max(percent(cell(e["confirmed"])), percent(sram(e["confirmed"]))) > args.limit]
            over_band = [e for e in unchecked if percent(cell(e)) > bar]
            kth = percent(sram(ranked(rail, workload, sram)[min(args.confirm, len(entries)) - 1]))
            unranked = [e for e in unchecked if percent(sram(e)) > kth]
            misses += len(over) + len(over_band) + len(unranked)
            lines.append(f"     {len(over)} confirmed over {args.limit:.2f}%; band {band:.3f}%, "
                         f"{len(over_band)} unconfirmed cell figures over {bar:.3f}%; "
                         f"{len(unranked)} unconfirmed SRAM figures over rank {args.confirm} ({kth:.3f}%)")
            listed = over + over_band + unranked
            for entry in listed[:10]:
                lines.append(f"     over: ({entry['dx']}, {entry['dy']}) {entry['kind']}")
            if len(listed) > 10:
                lines.append(f"     over: {len(listed) - 10} more in ir_sweep.csv")

            def figure(entry):
                return max(cell(entry["confirmed"]), sram(entry["confirmed"]))

            worst = max(checked, key=figure)
            if rail not in worst_places or figure(worst) > worst_places[rail][0]:
                worst_places[rail] = (figure(worst), workload, worst["dx"], worst["dy"])
            for entry in checked:
                if percent(figure(entry)) > bar:
                    where = "over the limit" if percent(figure(entry)) > args.limit else "within the band"
                    feeds.setdefault((entry["dx"], entry["dy"]), []).append(
                        f"{rail} {workload} {percent(figure(entry)):.3f}% {where}")
    for rail, (volts, workload, dx, dy) in worst_places.items():
        feeds.setdefault((dx, dy), []).append(f"{rail} {workload} {percent(volts):.3f}% worst confirmed")

    lines.append("run times: " + ", ".join(f"{label} {count} solves {seconds:.0f} s" for label, count, seconds in timing))

    # Feed files of the places that sign-off's own check should see
    feed_list = sorted(feeds.items())
    feed_places = work / "feeds.places"
    feed_places.write_text("".join(f"bumps_{dx}_{dy} {dx} {dy}\n" for (dx, dy), _ in feed_list))
    run_jobs([("feeds", fast[0], {**supply_env, "IR_SWEEP_DB": fast[1], "IR_SWEEP_MODE": "feeds",
                                  "IR_SWEEP_PLACES": str(feed_places.resolve()),
                                  "IR_SWEEP_OUT": str((out / "feeds").resolve())})], 1, work)
    lines.append("bump feed files for sign-off's ir check (-D bumps=FILE):")
    for (dx, dy), why in feed_list:
        path = out / "feeds" / f"bumps_{dx}_{dy}.toml"
        if not path.is_file():
            fail(f"no feed file {path}")
        lines.append(f"     {path}: {'; '.join(why)}")

    lines.append("ir_sweep: PASS" if misses == 0 else f"ir_sweep: FAIL, {misses} alignments over their bar")
    (out / "ir_sweep.rpt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

    # Drop maps at each rail's worst confirmed place, both rails solved there in sign-off's model
    if args.macros:
        for rail, (_, workload, dx, dy) in worst_places.items():
            power, allowance = workloads[workload]
            jobs = []
            for net in ("VDD", "VSS"):
                name = f"map_{net}_{workload}_{rail}"
                (work / f"{name}.places").write_text(f"map {dx} {dy}\n")
                jobs.append((name, model[0], {**supply_env, "IR_SWEEP_DB": model[1], "IR_SWEEP_MODE": "solve",
                                              "IR_SWEEP_NET": net,
                                              "IR_SWEEP_PLACES": str((work / f"{name}.places").resolve()),
                                              "IR_SWEEP_OUT": str((work / f"{name}.tsv").resolve()),
                                              "IR_SWEEP_POWER": str(Path(power).resolve()),
                                              "IR_SWEEP_MACRO_MW": sram_allowance(allowance)}))
            run_jobs(jobs, args.procs, work)
            picture = out / f"ir_sweep_{rail}_worst.png"
            subprocess.run([sys.executable, str(MAP_SCRIPT), str(work / f"map_VDD_{workload}_{rail}.worst.csv"),
                            str(work / f"map_VSS_{workload}_{rail}.worst.csv"),
                            str(work / f"map_VDD_{workload}_{rail}.worst.toml"), args.macros, str(args.supply),
                            str(args.limit), str(picture)], check=True)
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
