#!/usr/bin/env python3
"""Copy of the kit's sequential Liberty for OpenSTA, the clock gates' delay arcs unconditioned.

    clock_gate_liberty.py KIT.lib COPY.lib
"""

import re
import sys

# The kit puts this condition on each ICG's CLK to GCLK delay arc. With the enable held by case
# analysis, OpenSTA then passes no clock edge through the gate and leaves every register behind it
# untimed, where sign-off times them. The copy drops it from the delay arcs only; the power and
# pulse-width groups keep it.
CONDITION = re.compile(r'^\s*when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"\s*;\s*$')


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip())
    source, target = sys.argv[1:]
    kept = []
    dropped = 0
    cell = ""
    depth = 0
    timing_depth = None
    timing_type = ""
    with open(source) as handle:
        for line in handle:
            found = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)', line)
            if found:
                cell = found.group(1)
            if re.match(r"\s*timing\s*\(\s*\)\s*\{", line):
                timing_depth = depth
                timing_type = ""
            found = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
            if found and timing_depth is not None:
                timing_type = found.group(1)
            if CONDITION.match(line) and timing_depth is not None and timing_type.startswith("combinational"):
                if not cell.startswith("ICG"):
                    sys.exit(f"clock_gate_liberty: a gate's condition on a delay arc of {cell} in {source}")
                dropped += 1
                continue
            depth += line.count("{") - line.count("}")
            if timing_depth is not None and depth <= timing_depth:
                timing_depth = None
            kept.append(line)
    if dropped == 0:
        sys.exit(f"clock_gate_liberty: no clock gate condition in {source}")
    with open(target, "w") as handle:
        handle.writelines(kept)
    print(f"clock_gate_liberty: {dropped} delay arc conditions dropped from {source}")


if __name__ == "__main__":
    main()
