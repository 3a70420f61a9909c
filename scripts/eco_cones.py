#!/usr/bin/env python3
"""Finds what a functional patch changes between two synthesized netlists, and writes the changed cones.

    eco_cones.py compare OLD.v NEW.v REPORT
    eco_cones.py cones OLD.v NEW.v CHANGED.txt OUT.tcl REPORT

A register's cone is the logic in front of each of its inputs, back to registers, clock gates, macros,
tie cells and input ports. 'compare' lists the registers that are new and those whose cone differs in
structure (cell types, pins and the names of the registers and ports where it ends). Synthesis
restructures logic far from the patch, so that list is much longer than the set of registers whose
function changed, and it only serves as a report. 'cones' takes the changed registers from CHANGED.txt
(one name a line, # for comments) and writes the new netlist's gates in front of their D pins, and of
every new register's inputs, as Tcl lists for the layout's ECO stage. Equivalence then proves that the
list was complete.
"""

import hashlib
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}
SEQUENTIAL = ("DFF", "SDF", "ICG", "DLL", "DHL", "ASYNC", "fakeram")

INSTANCE = re.compile(r"^\s+(\S+)\s+(\\\S+ |\S+)\s*\($")
PIN = re.compile(r"^\s+\.(\w+)\((.*)\),?$")


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def read_netlist(path):
    """Returns (inputs, outputs, cells), cells as name -> (type, {pin: net})."""
    inputs, outputs, cells = set(), set(), {}
    widths = {}
    current = None
    with open(path) as handle:
        for line in handle:
            if current is None:
                match = re.match(r"^\s+(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\S+);", line)
                if match:
                    direction, _, high, low, name = match.groups()
                    bits = [name] if high is None else [f"{name}[{i}]" for i in range(int(low), int(high) + 1)]
                    (inputs if direction == "input" else outputs).update(bits)
                    continue
                match = INSTANCE.match(line)
                if match and match.group(1) not in ("module", "wire", "input", "output"):
                    current = (match.group(1), net_name(match.group(2)), {})
                continue
            if line.strip() == ");":
                cells[current[1]] = (current[0], current[2])
                current = None
                continue
            match = PIN.match(line)
            if not match:
                sys.exit(f"eco_cones.py: {path}: unparsed line in {current[1]}: {line.rstrip()}")
            current[2][match.group(1)] = net_name(match.group(2))
    return inputs, outputs, cells


def is_boundary(cell_type):
    return cell_type.startswith(SEQUENTIAL) or cell_type.startswith("TIE")


class Netlist:
    def __init__(self, path):
        self.inputs, self.outputs, self.cells = read_netlist(path)
        self.driver = {}
        for name, (cell_type, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
        self.memo = {}

    def net_hash(self, net):
        if net in self.memo:
            return self.memo[net]
        if net in self.inputs:
            value = f"in:{net}"
        elif net not in self.driver:
            value = f"undriven:{net}"
        else:
            name, pin = self.driver[net]
            cell_type, pins = self.cells[name]
            if cell_type.startswith("TIE"):
                value = f"tie:{cell_type}"
            elif is_boundary(cell_type):
                value = f"reg:{name}:{pin}"
            else:
                self.memo[net] = "loop"
                parts = [cell_type, pin] + [f"{p}={self.net_hash(n)}" for p, n in sorted(pins.items())
                                             if p not in OUTPUT_PINS]
                value = hashlib.sha1("|".join(parts).encode()).hexdigest()
        self.memo[net] = value
        return value

    def endpoints(self):
        """Registers and macros by name, each with its input pins' cone hashes, and output ports."""
        table = {}
        for name, (cell_type, pins) in self.cells.items():
            if is_boundary(cell_type) and not cell_type.startswith("TIE"):
                table[name] = {p: self.net_hash(n) for p, n in pins.items() if p not in OUTPUT_PINS}
        for port in self.outputs:
            table[f"port:{port}"] = {"": self.net_hash(port)}
        return table

    def cone(self, net, gates):
        """Adds the combinational gates in front of net to gates."""
        if net in self.inputs or net not in self.driver:
            return
        name, _ = self.driver[net]
        cell_type, pins = self.cells[name]
        if is_boundary(cell_type) and not cell_type.startswith("TIE"):
            return
        if name in gates:
            return
        gates.add(name)
        if cell_type.startswith("TIE"):
            return
        for pin, input_net in pins.items():
            if pin not in OUTPUT_PINS:
                self.cone(input_net, gates)


def compare(old, new):
    old_table, new_table = old.endpoints(), new.endpoints()
    added = sorted(set(new_table) - set(old_table))
    removed = sorted(set(old_table) - set(new_table))
    changed = {}
    for name in sorted(set(old_table) & set(new_table)):
        pins = sorted(p for p in new_table[name] if old_table[name].get(p) != new_table[name][p])
        if pins:
            changed[name] = pins
    return added, removed, changed


def tcl_word(text):
    return "{" + text + "}"


def main():
    if len(sys.argv) < 2 or sys.argv[1] not in ("compare", "cones"):
        sys.exit(__doc__)
    mode = sys.argv[1]
    old, new = Netlist(sys.argv[2]), Netlist(sys.argv[3])
    added, removed, changed = compare(old, new)
    report = sys.argv[-1]
    with open(report, "w") as handle:
        handle.write(f"registers and macros old {sum(1 for n in old.endpoints() if not n.startswith('port:'))} "
                     f"new {sum(1 for n in new.endpoints() if not n.startswith('port:'))}\n")
        handle.write(f"added {len(added)}\n")
        for name in added:
            handle.write(f"  added {new.cells[name][0] if name in new.cells else 'port'} {name}\n")
        handle.write(f"removed {len(removed)}\n")
        for name in removed:
            handle.write(f"  removed {name}\n")
        handle.write(f"changed {len(changed)}\n")
        for name, pins in changed.items():
            handle.write(f"  changed {name} {' '.join(pins)}\n")
    print(f"eco_cones: {len(added)} added, {len(removed)} removed, {len(changed)} changed endpoints (report {report})")
    if mode == "compare":
        return
    if removed:
        sys.exit("eco_cones.py: the patch removes registers or ports; this script only adds and changes")

    # Gates of every changed or added endpoint's changed inputs
    gates = set()
    roots = []
    for name in added:
        if name.startswith("port:"):
            sys.exit(f"eco_cones.py: the patch adds port {name[5:]}; the pins are frozen")
        cell_type, pins = new.cells[name]
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                roots.append((name, pin, net))
    listed = []
    with open(sys.argv[4]) as handle:
        for line in handle:
            word = line.split("#", 1)[0].strip()
            if word:
                listed.append(word)
    for name in listed:
        if name not in old.cells or name not in new.cells:
            sys.exit(f"eco_cones.py: listed register {name} is not in both netlists")
        if name not in changed:
            sys.exit(f"eco_cones.py: listed register {name} has the same cone in both netlists")
        roots.append((name, "D", new.cells[name][1]["D"]))
    for _, _, net in roots:
        new.cone(net, gates)

    # Nets of the copied logic: driven inside it, or reaching it from a register, port or tie
    inside = {net for gate in gates for pin, net in new.cells[gate][1].items() if pin in OUTPUT_PINS}
    with open(sys.argv[5], "w") as handle:
        handle.write("# Written by scripts/eco_cones.py from the patched design's synthesized netlist\n")
        handle.write("set eco_new_registers {\n")
        for name in added:
            cell_type, pins = new.cells[name]
            handle.write(f"  {{{tcl_word(name)} {cell_type}}}\n")
        handle.write("}\n")
        handle.write("set eco_gates {\n")
        for gate in sorted(gates):
            handle.write(f"  {{{tcl_word(gate)} {new.cells[gate][0]}}}\n")
        handle.write("}\n")

        def reference(net):
            if net in inside:
                return f"new {tcl_word(net)}"
            if net in new.inputs:
                return f"port {tcl_word(net)}"
            if net in new.driver:
                name, pin = new.driver[net]
                if name in new.cells and name not in old.cells and name not in added:
                    sys.exit(f"eco_cones.py: {net} comes from {name}, which is neither old nor copied")
                return f"pin {tcl_word(name)} {pin}"
            sys.exit(f"eco_cones.py: net {net} has no driver")

        handle.write("# instance pin net: a net of the copied logic (new), an input port's net (port),\n")
        handle.write("# or the net on an existing register's output pin (pin)\n")
        handle.write("set eco_connections {\n")
        for gate in sorted(gates):
            for pin, net in sorted(new.cells[gate][1].items()):
                handle.write(f"  {{{tcl_word(gate)} {pin} {reference(net)}}}\n")
        for name, pin, net in roots:
            if name.startswith("port:"):
                handle.write(f"  {{port {tcl_word(name[5:])} {reference(net)}}}\n")
            else:
                handle.write(f"  {{{tcl_word(name)} {pin} {reference(net)}}}\n")
        for name in added:
            for pin, net in sorted(new.cells[name][1].items()):
                if pin in OUTPUT_PINS:
                    handle.write(f"  {{{tcl_word(name)} {pin} new {tcl_word(net)}}}\n")
        handle.write("}\n")
    print(f"eco_cones: {len(gates)} gates in {len(roots)} changed inputs, written to {sys.argv[5]}")


if __name__ == "__main__":
    main()
