#!/usr/bin/env python3
"""Copies the RTL with one of the sign-off mutants that the bench once missed, and prints its bench run."""

import pathlib
import subprocess
import sys

BENCH_FILES = [
    "models/ICGx1_ASAP7_75t_L.sv", "models/INVx1_ASAP7_75t_L.sv", "models/AO22x2_ASAP7_75t_L.sv",
    "models/fakeram_256x64.sv", "models/fakeram7_256x34.sv", "models/fakeram7_256x32.sv",
    "tb/eru_model.sv", "tb/eru_tb.sv",
]

# name: (run, source, [(text, mutated text)]), after the mutated netlists of the seed-1 and seed-2 draws
CASES = {
    "return-credit": ("late_ack", "rtl/eru_flush.sv", [
        ("  logic [3:0]             return_credit;\n",
         "  logic [3:0]             return_credit;\n  logic [3:0]             return_credit_q;\n"
         "  assign return_credit = return_credit_q ^ 4'b0010;\n"),
        ("      return_credit <= 4'(RETURN_CREDITS);", "      return_credit_q <= 4'(RETURN_CREDITS);"),
        ("      return_credit <= return_credit - ", "      return_credit_q <= return_credit - "),
    ]),
    "entry-31-destination": ("stall", "rtl/eru_tracker.sv", [
        ("        dest_dep_next[i][resolve_entry] = 1'b0;\n",
         "        dest_dep_next[i][resolve_entry] = 1'b0;\n        if (i == 31) dest_dep_next[i][4] = 1'b0;\n"),
    ]),
    "errinj-wait": ("secded", "rtl/eru_regs_core.sv", [
        ("    end else if (errinj_wait != '0) begin", "    end else if (1'b1) begin"),
    ]),
    "group-2-gate": ("registers", "rtl/eru_test.sv", [
        ("(~frame_closed & (scan_en_frame ? ring[group] : ring[0]))",
         "(~frame_closed & ((scan_en_frame ? ring[group] : ring[0]) ^ (group == 2)))"),
    ]),
    "alive-delay": ("core_reset", "rtl/eru_reset.sv", [
        ("      alive_delay <= alive_delay + 6'd1;", "      alive_delay <= {1'b1, alive_delay[4:0]} + 6'd1;"),
        ("    end else if (&alive_delay) begin", "    end else if (&{1'b1, alive_delay[4:0]}) begin"),
    ]),
    "entry-27-context": ("stall", "rtl/eru_tracker.sv", [
        ("      context_dep_next[i] = context_dep[i] & ~context_release;",
         "      context_dep_next[i] = (context_dep[i] ^ ((i == 27) ? 32'h2000 : 32'h0)) & ~context_release;"),
    ]),
    "entry-3-destination": ("stall", "rtl/eru_tracker.sv", [
        ("        dest_dep_next[i][resolve_entry] = 1'b0;\n      end\n",
         "        dest_dep_next[i][resolve_entry] = 1'b0;\n      end\n"
         "      if (i == 3) dest_dep_next[i][9] = ~dest_dep_next[i][9];\n"),
    ]),
    "entry-25-resolve": ("stall", "rtl/eru_tracker.sv", [
        ("        dest_dep_next[i][resolve_entry] = 1'b0;",
         "        if (!(i == 25 && resolve_entry == 16)) dest_dep_next[i][resolve_entry] = 1'b0;"),
    ]),
}

if len(sys.argv) != 3 or sys.argv[1] not in CASES:
    sys.exit("usage: make_case.py NAME FOLDER, NAME one of " + ", ".join(CASES))
name, folder = sys.argv[1], pathlib.Path(sys.argv[2])
run, source, edits = CASES[name]

text = pathlib.Path(source).read_text()
for original, mutated in edits:
    if text.count(original) != 1:
        sys.exit(f"{name}: {source} holds {text.count(original)} copies of {original!r}, expected exactly one")
    text = text.replace(original, mutated)
folder.mkdir(parents=True, exist_ok=True)
copy = folder / pathlib.Path(source).name
copy.write_text(text)

files = subprocess.run([sys.executable, "scripts/design_files.py", "design.json"], check=True,
                       capture_output=True, text=True).stdout.split()
if source not in files:
    sys.exit(f"{name}: {source} is not among the design's files")
files = [str(copy) if path == source else path for path in files] + BENCH_FILES
(folder / "files.f").write_text("\n".join(files) + "\n")
print(run)
