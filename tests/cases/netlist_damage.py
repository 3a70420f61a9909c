#!/usr/bin/env python3
"""Copy of a layout netlist with one gate of another function, for the equivalence check's bad input."""

import re
import sys

# Same pins, other function
SWAPS = {
    "NAND2xp33": "NOR2xp33", "NAND2xp67": "NOR2xp67", "NAND2x1": "NOR2x1", "NAND2x1p5": "NOR2x1p5",
    "NAND2x2": "NOR2x2", "AND2x2": "OR2x2", "AND2x4": "OR2x4", "AND2x6": "OR2x6",
    "XOR2xp5": "XNOR2xp5", "XOR2x1": "XNOR2x1", "XOR2x2": "XNOR2x2",
    "AOI21xp33": "OAI21xp33", "AOI21xp5": "OAI21xp5", "AOI21x1": "OAI21x1",
    "AOI22xp33": "OAI22xp33", "AOI22xp5": "OAI22xp5", "AOI22x1": "OAI22x1",
}
SWAPS.update({other: base for base, other in list(SWAPS.items())})
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
pin = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)", re.S)
cells = []
driver = {}
for match in instance.finditer(text):
    master, name, body = match.groups()
    if master in ("module", "input", "output", "wire"):
        continue
    pins = dict(pin.findall(body))
    cells.append((master, name, pins, match.start(1)))
    for pin_name, net in pins.items():
        if pin_name in OUTPUT_PINS and net:
            driver[net] = len(cells) - 1

# Functional outputs only: scan_out is taken off before the proof
outputs = set()
for declaration in re.findall(r"^\s*output\s+(?:\[[^]]*\]\s*)?([^;]+);", text, re.M):
    outputs.update(name.strip() for name in declaration.split(","))
outputs.discard("scan_out")
port_nets = set()
for master, name, pins, _ in cells:
    for net in pins.values():
        base = net.split("[")[0].strip()
        if base in outputs:
            port_nets.add(net)


def through_buffers(net):
    index = driver.get(net)
    while index is not None and re.match(r"(INV|BUF)", cells[index][0]):
        index = driver.get(cells[index][2].get("A", ""))
    return index


# Flops that drive an output port through buffers or inverters, by name
flops = sorted({through_buffers(net) for net in port_nets} - {None}, key=lambda i: cells[i][1])
flops = [i for i in flops if re.match(r"(SDFH|DFF)", cells[i][0])]

for flop in flops:
    gate = through_buffers(cells[flop][2].get("D", ""))
    if gate is None:
        continue
    master = cells[gate][0]
    function, _, flavour = master.partition("_ASAP7_75t_")
    if function not in SWAPS:
        continue
    other = f"{SWAPS[function]}_ASAP7_75t_{flavour}"
    start = cells[gate][3]
    text = text[:start] + other + text[start + len(master):]
    open(target, "w").write(text)
    print(f"netlist_damage: {cells[gate][1]} {master} -> {other}, at the D input of {cells[flop][1]}")
    sys.exit(0)

sys.exit("netlist_damage: no swappable gate in front of a port register")
