#!/usr/bin/env python3
"""Compares a level's scan chain report with the chains that its routed netlist
wires: each chain's flops, in order, from the gate at its scan input to the
gate at its scan output, through buffers, inverters, delay cells and lockup latches.

usage: check_chain_order.py NETLIST.v CHAINS.tsv
"""

import re
import sys

PASS_THROUGH = re.compile(r"^(BUF|HB\d|INV)")
OUTPUTS = {"Y", "Q", "QN", "CON", "SN", "GCLK"}


def fail(message):
    print(f"CHAIN ORDER FAIL: {message}")
    sys.exit(1)


def read_netlist(path):
    with open(path) as source:
        text = re.sub(r"/\*.*?\*/", "", source.read(), flags=re.S)
    body = text[text.index(");") + 2:text.rindex("endmodule")]
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("input", "output", "inout", "wire", "assign"):
            continue
        found = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, flags=re.S)
        if not found:
            fail(f"unparsed statement: {statement[:80]}")
        cell, name, connections = found.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^(){}\s]*)\s*\)", connections):
            if net.strip():
                pins[pin] = net.strip().lstrip("\\")
        instances[name.lstrip("\\")] = (cell, pins)
    return instances


def main():
    if len(sys.argv) != 3:
        fail("usage: check_chain_order.py NETLIST.v CHAINS.tsv")
    instances = read_netlist(sys.argv[1])
    loads = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin not in OUTPUTS:
                loads.setdefault(net, []).append((name, pin))

    def scan_successors(net):
        """scan inputs reached from a net through buffers, inverters and delay cells"""
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for name, pin in loads.get(current, []):
                cell = instances[name][0]
                if pin == "SI" and cell.startswith("SDF"):
                    found.append(name)
                elif pin == "D" and name.startswith("scan_lockup_"):
                    found.append(name)
                elif pin in ("A", "B") and name.startswith("scan_gate_"):
                    found.append(name)
                elif PASS_THROUGH.match(cell):
                    pending.append(instances[name][1].get("Y", ""))
        return found

    def output_net(name):
        cell, pins = instances[name]
        for pin in ("QN", "Q", "Y"):
            if pin in pins:
                return pins[pin]
        fail(f"{name} has no output")

    # chains as the report gives them
    report = {}
    with open(sys.argv[2]) as source:
        header = source.readline().split("\t")
        if header[:3] != ["chain", "position", "cell"]:
            fail(f"{sys.argv[2]} has no chain report header")
        for number, line in enumerate(source, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or not fields[1].isdigit():
                fail(f"line {number} of {sys.argv[2]} is not a chain entry")
            chain, position, cell = fields[0], int(fields[1]), fields[2].replace("\\", "")
            entries = report.setdefault(chain, [])
            if position != len(entries):
                fail(f"chain {chain} lists position {position} where {len(entries)} was due")
            entries.append(cell)

    # chains as the netlist wires them, from each chain's input gate
    checked = 0
    for chain, expected in sorted(report.items(), key=lambda item: int(item[0])):
        first = expected[0]
        if first not in instances:
            fail(f"chain {chain}: {first} is not in the netlist")
        wired = []
        current = None
        gates = [name for name in scan_successors_source(instances, first)]
        if not gates:
            fail(f"chain {chain}: {first} is not fed by a scan input gate")
        current = first
        while True:
            if current.startswith("scan_gate_"):
                break
            if not current.startswith("scan_lockup_"):
                wired.append(current)
            if len(wired) > len(expected) + 1:
                break
            following = scan_successors(output_net(current))
            if len(following) != 1:
                fail(f"chain {chain}: {current} feeds {len(following)} scan inputs")
            current = following[0]
        if wired != expected:
            for index, (one, other) in enumerate(zip(wired, expected)):
                if one != other:
                    fail(f"chain {chain}: position {index} is {one} in the netlist and {other} in the report")
            fail(f"chain {chain}: the netlist wires {len(wired)} flops and the report lists {len(expected)}")
        checked += len(wired)
    print(f"CHAIN ORDER PASS: {len(report)} chains, {checked} flops in the order of the report")


DRIVERS = {}


def scan_successors_source(instances, first):
    """the scan input gate that feeds a chain's first flop, through buffers, inverters and delay cells"""
    net = instances[first][1].get("SI")
    if not DRIVERS:
        for name, (cell, pins) in instances.items():
            for pin, driven in pins.items():
                if pin in OUTPUTS:
                    DRIVERS[driven] = name
    drivers = DRIVERS
    while net in drivers:
        name = drivers[net]
        if name.startswith("scan_gate_"):
            return [name]
        if not PASS_THROUGH.match(instances[name][0]):
            return []
        net = instances[name][1].get("A")
    return []


if __name__ == "__main__":
    main()
