#!/usr/bin/env python3
"""Compares a level's scan chain report with the chains that its routed netlist
wires: each chain's flops, in order, from the gate at its scan input to the
gate at its scan output, through buffers, inverters, delay cells and lockup latches.
Every other scan flop of the netlist must be a spare flop of the level's spare list,
and no flop of that list may be on a chain.

usage: check_chain_order.py NETLIST.v CHAINS.tsv SPARES.tsv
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
    if len(sys.argv) != 4:
        fail("usage: check_chain_order.py NETLIST.v CHAINS.tsv SPARES.tsv")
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

    # scan flops on no chain: the spare list's flops alone
    spares = set()
    with open(sys.argv[3]) as source:
        if source.readline().rstrip("\n").split("\t") != ["instance", "kind", "master", "x", "y", "group"]:
            fail(f"{sys.argv[3]} has no spare list header")
        for number, line in enumerate(source, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"line {number} of {sys.argv[3]} is not a spare entry")
            if fields[1] == "flop":
                spares.add(fields[0])
    chained = {cell for entries in report.values() for cell in entries}
    stale = sorted(spares & chained)
    if stale:
        fail(f"{len(stale)} spare flops of {sys.argv[3]} are on a chain: {', '.join(stale[:5])}")
    loose = sorted(name for name, (cell, pins) in instances.items()
                   if cell.startswith("SDF") and name not in chained and name not in spares)
    exempted = sum(1 for name, (cell, pins) in instances.items() if cell.startswith("SDF") and name in spares)
    print(f"chain order: {exempted} spare flops of {sys.argv[3]} exempted")
    if loose:
        fail(f"{len(loose)} scan flops are on no chain and in no spare list: {', '.join(loose[:5])}")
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
