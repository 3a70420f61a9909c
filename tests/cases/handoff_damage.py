#!/usr/bin/env python3
"""Damaged copies of the hand-off views.

    handoff_damage.py lef VIEW COPY       host_valid moved 0.5 um along its edge, dma_valid on another
                                          layer, the M3 obstruction 1 um short of the east edge and
                                          the size one site narrower
    handoff_damage.py lef-pin VIEW COPY   host_valid alone moved one M5 track (0.048 um) east
    handoff_damage.py liberty VIEW COPY   host_valid's setup and tx_valid's clock-to-output, early
                                          and late, 20 ps longer
    handoff_damage.py sdc VIEW COPY       the clk period 50 ps shorter, cpl_valid without its budget
                                          and the scan enable's frame register under another name
"""

import re
import sys


def replace_once(text, pattern, function, what):
    found = re.search(pattern, text, re.M | re.S)
    if not found:
        sys.exit(f"handoff_damage: {what} not found")
    return text[:found.start()] + function(found) + text[found.end():]


def shift_numbers(block, delta):
    return re.sub(r"-?\d+\.\d+", lambda number: f"{float(number.group()) + delta:.4f}", block)


def damage_lef(text):
    def move(found):
        x1, y1, x2, y2 = (float(value) for value in found.group(2).split())
        return f"{found.group(1)}{x1 + 0.5:.3f} {y1:.3f} {x2 + 0.5:.3f} {y2:.3f} ;"
    text = replace_once(text, r"(  PIN host_valid\n.*?RECT )([-\d. ]+?) ;", move, "pin host_valid")
    text = replace_once(text, r"(  PIN dma_valid\n.*?LAYER )M(\d)",
                        lambda found: f"{found.group(1)}M{int(found.group(2)) + 1}", "pin dma_valid")

    def shorten(found):
        x1, y1, x2, y2 = (float(value) for value in found.group(2).split())
        return f"{found.group(1)}{x1:.3f} {y1:.3f} {x2 - 1.0:.3f} {y2:.3f} ;"
    text = replace_once(text, r"(  OBS\n.*?LAYER M3 ;\n\s*RECT )([-\d. ]+?) ;", shorten, "M3 obstruction")
    text = replace_once(text, r"(SIZE )([\d.]+)", lambda found: f"{found.group(1)}{float(found.group(2)) - 0.054:.3f}",
                        "SIZE")
    return text


def damage_lef_pin(text):
    def move(found):
        x1, y1, x2, y2 = (float(value) for value in found.group(2).split())
        return f"{found.group(1)}{x1 + 0.048:.3f} {y1:.3f} {x2 + 0.048:.3f} {y2:.3f} ;"
    return replace_once(text, r"(  PIN host_valid\n.*?RECT )([-\d. ]+?) ;", move, "pin host_valid")


def liberty_groups(text, pin, timing_type, delta):
    """Adds delta to every table of each timing group of that type under the pin."""
    start = text.find(f'pin("{pin}")')
    if start < 0:
        sys.exit(f"handoff_damage: pin {pin} not found")
    finish = text.find("pin(", start + 1)
    changed = 0
    at = text.find(f"timing_type : {timing_type}", start, finish)
    while at >= 0:
        group = text.rfind("timing()", start, at)
        depth = 0
        end = text.find("{", group)
        while True:
            if text[end] == "{":
                depth += 1
            elif text[end] == "}":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        body = re.sub(r"values\((.*?)\);", lambda found: f"values({shift_numbers(found.group(1), delta)});",
                      text[group:end], flags=re.S)
        text = text[:group] + body + text[end:]
        finish += len(body) - (end - group)
        changed += 1
        at = text.find(f"timing_type : {timing_type}", group + len(body), finish)
    if changed == 0:
        sys.exit(f"handoff_damage: no {timing_type} group under {pin}")
    return text


def damage_liberty(text):
    text = liberty_groups(text, "host_valid", "setup_rising", 20.0)
    text = liberty_groups(text, "tx_valid", "rising_edge", 20.0)
    return text


def damage_sdc(text):
    text = replace_once(text, r"(create_clock -name clk -period )([\d.]+)",
                        lambda found: f"{found.group(1)}{float(found.group(2)) - 50:.4f}", "clk period")
    text, count = re.subn(r"^set_output_delay [^\n]*\[get_ports \{cpl_valid\}\]\n", "", text, flags=re.M)
    if count == 0:
        sys.exit("handoff_damage: no budget of cpl_valid")
    text = replace_once(text, r"(set_case_analysis \d \[get_pins \{u_test\.scan_en_frame[^}/]*)(/QN\}\])",
                        lambda found: f"{found.group(1)}_renamed{found.group(2)}", "scan enable frame register")
    return text


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("lef", "lef-pin", "liberty", "sdc"):
        sys.exit(__doc__.strip())
    kind, source, target = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()
    text = {"lef": damage_lef, "lef-pin": damage_lef_pin, "liberty": damage_liberty, "sdc": damage_sdc}[kind](text)
    with open(target, "w") as handle:
        handle.write(text)
    print(f"handoff_damage: wrote {target}")


if __name__ == "__main__":
    main()
