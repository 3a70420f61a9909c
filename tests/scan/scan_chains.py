#!/usr/bin/env python3
"""Scan chains of a stitched netlist, checked against the layout's chain report.

Each chain is traced from scan_in[c] through the SI and QN pins of its scan flops (and any
buffers that the layout put between them) to scan_out[c]. Its length, first and last flop
must match the chain report. The script then writes the include that the shift testbench
reads: scan_chains.svh with the expected length, inversion parity and group of each chain (from
the report), and scan_taps.svh with hierarchical taps on the group clocks and on the D, QN and
CLK pins of every flop in chain order (from the trace).

--wrong-length CHAIN and --wrong-parity CHAIN damage the report's expectation for one chain
after the trace has been checked, for the testbench's negative case.
"""

import argparse
import re
import sys

CHAINS = 16
GROUPS = 4
SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUFx|HB\dx)")
INVERTER = re.compile(r"^(INVx|CKINVDCx)")

STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]*)\s*\)")


def fail(message):
    print(f"scan_chains: FAIL {message}")
    sys.exit(1)


def plain(name):
    """Instance name as the layout reports it: '/' for '.', no escapes."""
    return name.lstrip("\\").replace("\\", "").replace(".", "/").strip()


def read_report(path):
    chains = {}
    with open(path) as report:
        lines = report.read().splitlines()
    if not lines or lines[0].split()[:4] != ["chain", "group", "length", "inversions"]:
        fail(f"{path}: no chain table header")
    for line in lines[1:]:
        fields = line.split()
        if not fields:
            continue
        if fields[0].isdigit():
            if len(fields) != 6 or fields[3] not in ("odd", "even"):
                fail(f"{path}: unparsed chain line: {line}")
            chain = int(fields[0])
            chains[chain] = {
                "group": int(fields[1]),
                "length": int(fields[2]),
                "parity": 1 if fields[3] == "odd" else 0,
                "first": plain(fields[4]),
                "last": plain(fields[5]),
            }
        elif not (line.startswith("scan enable net") or line.startswith("APB-clock flops")):
            fail(f"{path}: unparsed line: {line}")
    if sorted(chains) != list(range(CHAINS)):
        fail(f"{path}: chains {sorted(chains)} instead of 0 to {CHAINS - 1}")
    return chains


def read_netlist(path):
    with open(path) as netlist:
        text = netlist.read()
    body = text[text.index(";") + 1:]
    instances = {}
    loads = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("input", "output", "wire", "endmodule")):
            continue
        if statement.startswith("assign"):
            fail(f"{path}: assign statements are not followed: {statement[:60]}")
        match = STATEMENT.match(statement)
        if not match:
            fail(f"{path}: unparsed statement: {statement[:80]}")
        master, name, connections = match.groups()
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(connections)}
        instances[name] = (master, pins)
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))
    return instances, loads


def next_hop(net, instances, loads, chain):
    """The scan flop whose SI the net reaches through buffers and inverters, or the chain's
    scan_out, with the number of inverters on the way. Functional loads of the net are passed
    over: only the scan path leads to an SI pin."""
    frontier = [(net, 0, 0)]
    found = []
    for _ in range(8):
        following = []
        for current, inversions, cells in frontier:
            if current == f"scan_out[{chain}]":
                found.append(("scan_out", inversions, cells))
                continue
            for name, pin in loads.get(current, []):
                master, pins = instances[name]
                if pin == "SI" and SCAN_FLOP.match(master):
                    found.append((name, inversions, cells))
                elif pin == "A" and "Y" in pins and (BUFFER.match(master) or INVERTER.match(master)):
                    following.append((pins["Y"], inversions + (1 if INVERTER.match(master) else 0), cells + 1))
        frontier = following
    if len(found) != 1:
        fail(f"chain {chain}: net {net} reaches {len(found)} SI pins or scan outputs: {[plain(n) for n, _ in found]}")
    return found[0]


def trace(chain, instances, loads):
    """Flops from scan_in to scan_out, with the inversion parity from scan_in to each QN pin,
    the parity of the whole chain, and the number of hops that pass buffers or inverters."""
    order = []
    parities = []
    seen = set()
    net = f"scan_in[{chain}]"
    parity = 0
    repeated_hops = 0
    while True:
        name, inversions, cells = next_hop(net, instances, loads, chain)
        parity ^= inversions & 1
        if cells > 0 and name != "scan_out":
            repeated_hops += 1
        if name == "scan_out":
            return order, parities, parity, repeated_hops
        if name in seen:
            fail(f"chain {chain}: loops back to {plain(name)}")
        seen.add(name)
        order.append(name)
        # the scan flop has only QN, so it inverts
        parity ^= 1
        parities.append(parity)
        net = instances[name][1].get("QN")
        if not net:
            fail(f"chain {chain}: {plain(name)} has no QN net")


def reference(name, pin):
    # an escaped identifier ends at white space
    if name.startswith("\\"):
        return f"dut.{name} .{pin}"
    return f"dut.{name}.{pin}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("report")
    parser.add_argument("output_dir")
    parser.add_argument("--wrong-length", type=int, metavar="CHAIN")
    parser.add_argument("--wrong-parity", type=int, metavar="CHAIN")
    arguments = parser.parse_args()

    chains = read_report(arguments.report)
    instances, loads = read_netlist(arguments.netlist)

    # Chains as stitched, against the report
    orders = {}
    qn_parities = {}
    chain_parities = {}
    repeated_hops = 0
    for chain in range(CHAINS):
        order, qn_parities[chain], chain_parities[chain], repeated = trace(chain, instances, loads)
        repeated_hops += repeated
        expected = chains[chain]
        found = (len(order), plain(order[0]), plain(order[-1]))
        wanted = (expected["length"], expected["first"], expected["last"])
        if found != wanted:
            fail(f"chain {chain}: traced length, first, last {found}, report {wanted}")
        if expected["parity"] != chain_parities[chain]:
            fail(f"chain {chain}: report parity {expected['parity']}, traced {chain_parities[chain]}")
        if expected["group"] != chain // (CHAINS // GROUPS):
            fail(f"chain {chain}: report group {expected['group']}")
        orders[chain] = order
    scan_flops = sum(1 for master, _ in instances.values() if SCAN_FLOP.match(master))
    in_chains = sum(len(order) for order in orders.values())
    if in_chains != scan_flops:
        fail(f"{scan_flops} scan flops in the netlist, {in_chains} in chains")

    # Group clock gates
    gates = {}
    for name, (master, pins) in instances.items():
        match = re.fullmatch(r"u_test/u_group_gate_(\d)/u_cell", plain(name))
        if match:
            gates[int(match.group(1))] = name
    if sorted(gates) != list(range(GROUPS)):
        fail(f"group clock gates {sorted(gates)} instead of 0 to {GROUPS - 1}")

    # Damaged expectations for the negative case
    if arguments.wrong_length is not None:
        chains[arguments.wrong_length]["length"] += 1
    if arguments.wrong_parity is not None:
        chains[arguments.wrong_parity]["parity"] ^= 1

    longest = max(len(order) for order in orders.values())
    header = f"// Generated by tests/scan/scan_chains.py from {arguments.netlist} and {arguments.report}\n"
    with open(f"{arguments.output_dir}/scan_chains.svh", "w") as out:
        out.write(header)
        if arguments.wrong_length is not None or arguments.wrong_parity is not None:
            out.write(f"// Damaged expectation: wrong length on chain {arguments.wrong_length}, "
                      f"wrong parity on chain {arguments.wrong_parity}\n")
        out.write(f"localparam int MAX_LENGTH = {longest};\n")
        out.write("localparam int EXPECTED_LENGTH [CHAINS] = '{"
                  + ", ".join(str(chains[c]["length"]) for c in range(CHAINS)) + "};\n")
        out.write("localparam bit EXPECTED_PARITY [CHAINS] = '{"
                  + ", ".join(str(chains[c]["parity"]) for c in range(CHAINS)) + "};\n")
        out.write("localparam int TRACED_LENGTH [CHAINS] = '{"
                  + ", ".join(str(len(orders[c])) for c in range(CHAINS)) + "};\n")
        out.write("localparam bit TRACED_PARITY [CHAINS] = '{"
                  + ", ".join(str(chain_parities[c]) for c in range(CHAINS)) + "};\n")
        # bit i: inversion parity from scan_in to the QN pin of flop i
        out.write("localparam bit [MAX_LENGTH-1:0] QN_PARITY [CHAINS] = '{\n"
                  + ",\n".join(f"  {longest}'b" + "".join(str(bit) for bit in reversed(qn_parities[c])).rjust(longest, "0")
                                for c in range(CHAINS)) + "};\n")
        out.write("localparam int CHAIN_GROUP [CHAINS] = '{"
                  + ", ".join(str(chains[c]["group"]) for c in range(CHAINS)) + "};\n")

    with open(f"{arguments.output_dir}/scan_taps.svh", "w") as out:
        out.write(header)
        for group in range(GROUPS):
            out.write(f"assign group_clock[{group}] = {reference(gates[group], 'GCLK')};\n")
        for chain in range(CHAINS):
            out.write(f"\n// chain {chain}\n")
            for index, name in enumerate(orders[chain]):
                out.write(f"assign flop_d[{chain}][{index}] = {reference(name, 'D')};\n")
                out.write(f"assign flop_qn[{chain}][{index}] = {reference(name, 'QN')};\n")
                out.write(f"assign flop_clock[{chain}][{index}] = {reference(name, 'CLK')};\n")

    lengths = sorted({len(order) for order in orders.values()})
    print(f"scan_chains: {CHAINS} chains of {lengths} flops, {in_chains} scan flops, match the report; "
          f"{repeated_hops} hops pass buffers or inverters")


if __name__ == "__main__":
    main()
