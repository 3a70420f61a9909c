#!/usr/bin/env python3
"""Read-backs of the hand-off constraints against sign-off's timing of the same database.

    sdc_judge.py TOLERANCE_PS REPORT.json SIGNOFF.csv DATABASE.def VIEWS LOG...

Each LOG reads back VIEWS/eru_NAME.sdc at one corner and is named NAME_CORNER.log. NAME is the mode, or
the mode with a speed grade's suffix (func_fast), which sign-off's figures of the mode judge.
"""

import hashlib
import json
import os
import re
import sys


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def between(lines, start, end):
    try:
        first = next(index for index, line in enumerate(lines) if line.startswith(start))
        last = next(index for index, line in enumerate(lines) if line.startswith(end) and index > first)
    except StopIteration:
        return None
    return lines[first + 1:last]


CHECKS = {
    "endpoints": "unconstrained endpoint", "clocks": "register without a clock", "loops": "combinational loop",
    "generated": "generated clock without its master", "inputs": "input without a budget",
    "outputs": "output without a budget", "multiple": "register with several clocks",
}


def bounds(sdc):
    """Ports that a set_max_delay starts from or ends at."""
    ports = {"from": set(), "to": set()}
    with open(sdc) as handle:
        text = handle.read().replace("\\\n", " ")
    for line in text.splitlines():
        if not line.startswith("set_max_delay"):
            continue
        for side in ports:
            found = re.search(rf"-{side} (.*?)(?= -to | -from | -through |\s+[-\d.]+\s*$)", line)
            if found:
                ports[side].update(re.findall(r"get_ports \{([^}]+)\}", found.group(1)))
    return ports


def main():
    if len(sys.argv) < 7:
        sys.exit(__doc__.strip())
    tolerance = float(sys.argv[1])
    report_path, signoff_csv, database, views = sys.argv[2:6]
    logs = sys.argv[6:]
    failures = []

    # The report must have passed, judged this database, and be the run that runs/signoff.csv records
    if not os.path.isfile(report_path):
        sys.exit(f"check_sdc: FAIL no sign-off report {report_path}")
    with open(report_path) as handle:
        report = json.load(handle)
    figures = report.get("figures", {})
    if report.get("verdict") != "PASS":
        failures.append(f"the sign-off report's verdict is {report.get('verdict')}")
    judged = report.get("inputs", {}).get(database)
    if judged != digest(database):
        failures.append(f"sign-off judged another {database} ({judged})")
    recorded = {}
    with open(signoff_csv) as handle:
        for line in handle:
            fields = line.strip().split(",")
            if len(fields) == 3 and fields[0] == report.get("name"):
                recorded[fields[1]] = fields[2]
    for figure in ("setup_slack_ns", "hold_slack_ns"):
        if figure not in recorded or figure not in figures \
                or abs(float(recorded[figure]) - figures[figure]) > 5e-7:
            failures.append(f"{figure} of the sign-off report ({figures.get(figure)}) is not the recorded"
                            f" run's ({recorded.get(figure)})")

    for log in logs:
        name, corner = os.path.basename(log)[:-len(".log")].rsplit("_", 1)
        mode = name.split("_")[0]
        label = f"{name} {corner}"
        with open(log) as handle:
            lines = handle.read().splitlines()
        reading = between(lines, "sdc_readback: reading", "sdc_readback: read")
        result = [line for line in lines if line.startswith("sdc_readback: setup")]
        named = {}
        for kind in CHECKS:
            found = between(lines, f"sdc_readback: check {kind}", f"sdc_readback: end {kind}")
            if found is not None:
                named[kind] = [line.strip() for line in found if line.startswith(" ") and line.strip()]
                if any(line.strip() and not re.match(r"( |Warning: There (are|is) )", line) for line in found):
                    failures.append(f"{label}: unparsed check_setup output for {kind}")
        if reading is None or len(named) != len(CHECKS) or len(result) != 1:
            failures.append(f"{label}: the read-back did not finish ({log})")
            continue
        # A warning while reading is a name that matches nothing
        for line in reading:
            if re.search(r"warning|error", line, re.I):
                failures.append(f"{label}: while reading: {line.strip()}")

        # Registers with several clocks are only counted. A port without a budget passes only where
        # a set_max_delay bounds it.
        bounded = bounds(os.path.join(views, f"eru_{name}.sdc"))
        under_bound = []
        for kind in ("endpoints", "clocks", "loops", "generated", "inputs", "outputs"):
            for name in named[kind]:
                if kind == "inputs" and name in bounded["from"] or kind == "outputs" and name in bounded["to"]:
                    under_bound.append(name)
                    continue
                failures.append(f"{label}: check_setup {CHECKS[kind]}: {name}")

        found = re.match(r"sdc_readback: setup (\S+) ps, hold (\S+) ps", result[0])
        setup, hold = float(found.group(1)), float(found.group(2))
        key = f"_slack_{mode}_{corner}_ns"
        if "setup" + key not in figures or "hold" + key not in figures:
            failures.append(f"{label}: sign-off has no figures for this mode and corner")
            continue
        signoff_setup = figures["setup" + key] * 1000
        signoff_hold = figures["hold" + key] * 1000
        print(f"check_sdc: {label}: setup {setup:+.3f} ps (sign-off {signoff_setup:+.3f}, {setup - signoff_setup:+.3f}),"
              f" hold {hold:+.3f} ps (sign-off {signoff_hold:+.3f}, {hold - signoff_hold:+.3f});"
              f" {len(reading)} messages while reading; unconstrained endpoints {len(named['endpoints'])},"
              f" unclocked registers {len(named['clocks'])}, loops {len(named['loops'])};"
              f" ports without a budget {len(named['inputs']) + len(named['outputs'])}"
              f" (under a set_max_delay: {', '.join(under_bound) or 'none'});"
              f" registers with several clocks {len(named['multiple'])}, not judged")
        for name, mine, theirs in (("setup", setup, signoff_setup), ("hold", hold, signoff_hold)):
            if abs(mine - theirs) > tolerance:
                failures.append(f"{label}: worst {name} {mine:+.3f} ps, sign-off {theirs:+.3f} ps")

    for failure in failures:
        print(f"check_sdc: FAIL {failure}")
    print(f"check_sdc: {'PASS' if not failures else 'FAIL'} ({len(logs)} read-backs, tolerance {tolerance:g} ps)")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
