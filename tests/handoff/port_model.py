#!/usr/bin/env python3
"""Timing model against the block, port by port.

    port_model.py block SDC BLOCK_SDC DRIVE
        The block's functional constraints for the comparison. DRIVE is "cell" to keep the ports'
        driving cell, or a transition in ps that stands in for it at every input.
    port_model.py wrapper NETLIST BLOCK_SDC REFERENCES WRAPPER_V WRAPPER_SDC
        A wrapper with one instance of the model, and the same constraints on its ports. A budget
        that counts from a register inside the block counts from the clock port here, moved by
        that register's clock arrival in the block.
    port_model.py compare BLOCK_TSV MODEL_TSV TOLERANCE_PS LABEL
        Judges each port's worst setup and hold slack of the model against the block's.
"""

import re
import sys

KNOWN = {
    "current_design", "create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_input_delay",
    "set_output_delay", "set_max_delay", "set_false_path", "set_driving_cell", "set_input_transition",
    "set_load", "set_case_analysis", "set_timing_derate",
}
INSIDE = re.compile(r"\[get_(pins|cells|lib_cells|nets)\b")


def commands(path):
    """The SDC's commands, one a line, with continuations joined and comments left out."""
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    for line in text.splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        name = line.split()[0]
        if name not in KNOWN:
            sys.exit(f"port_model: unexpected command in {path}: {line}")
        yield name, line


def block_sdc(source, target, drive):
    lines = [line for name, line in commands(source)]
    if drive != "cell":
        transition = float(drive)
        lines = [line for line in lines if not line.startswith("set_driving_cell")]
        lines.append(f"set_input_transition {transition:.3f} [all_inputs]")
    with open(target, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"port_model: {target} with inputs driven by {'the SDC cells' if drive == 'cell' else f'a {drive} ps transition'}")


def ports_of(netlist, top):
    ports = []
    inside = False
    with open(netlist) as handle:
        for line in handle:
            if re.match(rf"\s*module\s+{re.escape(top)}\b", line):
                inside = True
            elif inside and line.strip().startswith("endmodule"):
                break
            elif inside:
                found = re.match(r"\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([A-Za-z_]\w*)\s*;", line)
                if found:
                    ports.append((found.group(1), (found.group(2) or "").strip(), found.group(3)))
    if not ports:
        sys.exit(f"port_model: no ports of module {top} in {netlist}")
    return ports


def wrapper(netlist, sdc, references, wrapper_v, wrapper_sdc):
    ports = ports_of(netlist, "eru")
    with open(wrapper_v, "w") as handle:
        handle.write(f"module eru_wrapper ({', '.join(name for _, _, name in ports)});\n")
        for direction, bus, name in ports:
            handle.write(f"  {direction} {bus + ' ' if bus else ''}{name};\n")
        handle.write(f"  eru u_eru ({', '.join(f'.{name}({name})' for _, _, name in ports)});\n")
        handle.write("endmodule\n")

    arrivals = {}
    with open(references) as handle:
        next(handle)
        for line in handle:
            pin, early, late = line.rstrip("\n").split("\t")
            arrivals[pin] = (float(early), float(late))

    kept = []
    left_out = {}
    delay = re.compile(r"(set_input_delay|set_output_delay) ([-\d.]+) (.*?)(-min|-max) (.*?)"
                       r"-reference_pin \[get_pins \{([^}]+)\}\] (.*)$")
    for name, line in commands(sdc):
        if name == "current_design":
            continue
        if name in ("set_input_delay", "set_output_delay") and "-reference_pin" in line:
            found = delay.match(line)
            if not found:
                sys.exit(f"port_model: unparsed port budget: {line}")
            command, value, before, side, middle, pin, rest = found.groups()
            if pin not in arrivals:
                sys.exit(f"port_model: no clock arrival for reference {pin}")
            early, late = arrivals[pin]
            # The timer takes the reference's late arrival for setup and its early one for hold
            arrival = late if side == "-max" else early
            value = float(value) + (arrival if command == "set_input_delay" else -arrival)
            kept.append(f"{command} {value:.4f} {before}{side} {middle}{rest}")
        elif INSIDE.search(line):
            left_out[name] = left_out.get(name, 0) + 1
        else:
            kept.append(line)
    with open(wrapper_sdc, "w") as handle:
        handle.write("\n".join(kept) + "\n")
    summary = ", ".join(f"{name} {count}" for name, count in sorted(left_out.items())) or "none"
    print(f"port_model: wrapper of {len(ports)} ports; commands on objects inside the block left out: {summary}")


def slacks(path):
    table = {}
    with open(path) as handle:
        header = next(handle).rstrip("\n").split("\t")
        if header != ["port", "direction", "setup_ps", "setup_kind", "hold_ps", "hold_kind"]:
            sys.exit(f"port_model: unexpected header in {path}")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"port_model: unparsed line in {path}: {line.strip()}")
            name, direction, setup, setup_kind, hold, hold_kind = fields
            table[name] = {
                "setup": (None if setup == "none" else float(setup), setup_kind),
                "hold": (None if hold == "none" else float(hold), hold_kind),
            }
    if not table:
        sys.exit(f"port_model: no ports in {path}")
    return table


def compare(block_tsv, model_tsv, tolerance, label):
    block = slacks(block_tsv)
    model = slacks(model_tsv)
    failures = []
    bounds = []
    unconnected = 0
    worst = {"setup": (0.0, ""), "hold": (0.0, "")}
    compared = {"setup": 0, "hold": 0}
    buses = {}
    for name in sorted(set(block) | set(model)):
        if name not in block or name not in model:
            failures.append(f"{name} is a port of only the {'block' if name in block else 'model'}")
            continue
        bus = re.sub(r"\[\d+\]$", "", name)
        for side in ("setup", "hold"):
            block_slack, block_kind = block[name][side]
            model_slack, model_kind = model[name][side]
            if block_slack is None and model_slack is None:
                unconnected += 1
                continue
            if block_slack is None or model_slack is None:
                failures.append(f"{name} {side}: {'no path in the block' if block_slack is None else 'no arc in the model'}"
                                f" (block {block_slack}, model {model_slack})")
                continue
            if block_kind == "bound":
                bounds.append(f"{name} {side} block {block_slack:+.1f} model {model_slack:+.1f}")
                continue
            difference = model_slack - block_slack
            compared[side] += 1
            if abs(difference) > abs(worst[side][0]):
                worst[side] = (difference, name)
            entry = buses.setdefault(bus, {"setup": 0.0, "hold": 0.0, "ports": set()})
            entry["ports"].add(name)
            if abs(difference) > abs(entry[side]):
                entry[side] = difference
            if abs(difference) > tolerance:
                failures.append(f"{name} {side}: block {block_slack:+.3f} ps, model {model_slack:+.3f} ps,"
                                f" {difference:+.3f} ps")

    for bus, entry in sorted(buses.items()):
        print(f"check_model: {label} {bus:<12} {len(entry['ports']):4d} ports, largest difference"
              f" setup {entry['setup']:+6.2f} ps, hold {entry['hold']:+6.2f} ps")
    for side in ("setup", "hold"):
        difference, name = worst[side]
        print(f"check_model: {label} {side}: {compared[side]} ports compared, largest difference"
              f" {difference:+.2f} ps at {name or '-'}")
    print(f"check_model: {label} {unconnected} port checks without a path in either")
    for bound in bounds:
        print(f"check_model: {label} not compared, a bound without clock latency that a model check"
              f" cannot carry: {bound}")
    for failure in failures:
        print(f"check_model: {label} FAIL {failure}")
    verdict = "PASS" if not failures else f"FAIL ({len(failures)} beyond {tolerance:g} ps or unmatched)"
    print(f"check_model: {label} {verdict}")
    return not failures


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__.strip())
    command, arguments = sys.argv[1], sys.argv[2:]
    if command == "block" and len(arguments) == 3:
        block_sdc(*arguments)
    elif command == "wrapper" and len(arguments) == 5:
        wrapper(*arguments)
    elif command == "compare" and len(arguments) == 4:
        if not compare(arguments[0], arguments[1], float(arguments[2]), arguments[3]):
            sys.exit(1)
    else:
        sys.exit(__doc__.strip())


if __name__ == "__main__":
    main()
