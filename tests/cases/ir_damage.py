#!/usr/bin/env python3
"""Damaged copies of the shift workload's IR results, which scripts/ir_report.py must fail.

Usage: ir_damage.py IR_DIR OUT_DIR KIND CASE [CASE ...]

KIND drop: the first VDD pin of the first case reads 90% of the 0.7 V supply (a 10% drop).
KIND activity: the activity report counts one pin without simulated activity.
KIND sram: the first SRAM macro is counted at its Liberty power alone.
KIND instances: the instance table counts the first SRAM of sram.rpt at its Liberty power alone.
Everything else is copied unchanged.
"""
import os
import re
import shutil
import sys


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    source, out, kind = sys.argv[1:4]
    cases = sys.argv[4:]
    os.makedirs(out)
    for name in ("annotation.rpt", "power.rpt", "sram.rpt", "instances.tsv"):
        shutil.copy(os.path.join(source, name), os.path.join(out, name))
    for case in cases:
        os.makedirs(os.path.join(out, case))
        for net in ("VDD", "VSS"):
            shutil.copy(os.path.join(source, case, f"{net}.voltage.csv"), os.path.join(out, case, f"{net}.voltage.csv"))
    if kind == "drop":
        path = os.path.join(out, cases[0], "VDD.voltage.csv")
        lines = open(path).read().splitlines()
        fields = lines[1].split(",")
        fields[-1] = "0.630000"
        lines[1] = ",".join(fields)
        open(path, "w").write("\n".join(lines) + "\n")
    elif kind == "activity":
        path = os.path.join(out, "annotation.rpt")
        text = open(path).read()
        text, count = re.subn(r"^(unannotated\s+)0\s*$", r"\g<1>1", text, flags=re.M)
        if count != 1:
            sys.exit("ir_damage: no unannotated line to damage")
        open(path, "w").write(text)
    elif kind == "sram":
        path = os.path.join(out, "sram.rpt")
        lines = open(path).read().splitlines()
        fields = lines[1].split()
        lines[1] = f"{fields[0]:<32} {fields[1]:>12} {0.0:12.6f} {fields[1]:>12}"
        open(path, "w").write("\n".join(lines) + "\n")
    elif kind == "instances":
        macro, liberty_mw = open(os.path.join(out, "sram.rpt")).read().splitlines()[1].split()[:2]
        path = os.path.join(out, "instances.tsv")
        lines = open(path).read().splitlines()
        for number, line in enumerate(lines):
            fields = line.split("\t")
            if fields[0] == macro:
                removed = float(fields[5]) - float(liberty_mw) * 1e-3
                fields[2] = repr(float(fields[2]) - removed)
                fields[5] = repr(float(liberty_mw) * 1e-3)
                lines[number] = "\t".join(fields)
                break
        else:
            sys.exit(f"ir_damage: no row for {macro} in the instance table")
        open(path, "w").write("\n".join(lines) + "\n")
    else:
        sys.exit(f"ir_damage: unknown kind {kind}")
    print(f"ir_damage: wrote {kind} damage to {out}")


if __name__ == "__main__":
    main()
