#!/usr/bin/env python3
"""usage: eco_plan.py DEF SPARES CHAINS PATCH PORTS OUTPUT_DIR"""

import collections
import csv
import os
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
PASS_MASTERS = re.compile(r"^(BUF|HB)")
INVERT_MASTERS = re.compile(r"^INV")
CHAIN_CLOCK = "clk_ring"
CANDIDATE_GROUPS = 6


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_def(path):
    """components with their places, and every net's pins"""
    components = {}
    nets = {}
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                section = None
                continue
            if section == "components":
                match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    components[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
            elif section == "nets":
                match = re.match(r"\s*- (\S+)(.*)", line)
                if match:
                    current = match.group(1)
                    nets[current] = []
                    rest = match.group(2)
                else:
                    rest = line
                if current is None:
                    continue
                head = rest.split("+")[0] if "+" in rest else rest
                for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head):
                    nets[current].append((inst, pin))
                if "+" in rest or rest.rstrip().endswith(";"):
                    current = None
    return components, nets


def read_tsv(path):
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def read_patch(path):
    """cells of the patch netlist: (master, name, {pin: wire})"""
    text = open(path).read()
    text = re.sub(r"//.*", "", text)
    body = text[text.index(");") + 2:text.rindex("endmodule")]
    cells = []
    for master, name, pins in re.findall(r"(\w+_ASAP7_75t_\w+)\s+(\w+)\s*\((.*?)\)\s*;", body, re.S):
        cells.append((master, name, dict(re.findall(r"\.(\w+)\(([\w\[\]]+)\)", pins))))
    if not cells:
        fail(f"no cells in {path}")
    return cells


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    if len(sys.argv) != 7:
        print(__doc__)
        sys.exit(2)
    def_path, spares_path, chains_path, patch_path, ports_path, out_dir = sys.argv[1:]
    components, nets = read_def(def_path)
    pin_net = {}
    for net, pins in nets.items():
        for pin in pins:
            pin_net[pin] = net
    spares = read_tsv(spares_path)
    chains = read_tsv(chains_path)
    cells = read_patch(patch_path)
    ports = read_tsv(ports_path)

    def place(inst):
        if inst not in components:
            fail(f"{inst} is not in the layout")
        return components[inst][1:]

    def driver(net):
        for inst, pin in nets[net]:
            if pin in OUTPUT_PINS:
                return inst, pin
        return None

    # the ring node's place: the mean of the registers the patch taps
    tapped = [p["instance"] for p in ports if p["kind"] in ("net", "load")]
    centre = tuple(sum(place(i)[k] for i in tapped) / len(tapped) for k in (0, 1))

    # spare groups nearest the ring node
    groups = collections.defaultdict(list)
    for spare in spares:
        groups[spare["group"]].append(spare)
    def group_place(name):
        members = groups[name]
        return tuple(sum(place(s["instance"])[k] for s in members) / len(members) for k in (0, 1))
    ranked = sorted(groups, key=lambda name: (distance(group_place(name), centre), int(name)))
    candidates = [s for name in ranked[:CANDIDATE_GROUPS] for s in groups[name] if s["kind"] != "tielo"]
    tie = {}
    for spare in spares:
        if spare["kind"] == "tielo":
            tie[spare["group"]] = pin_net.get((spare["instance"], "L"))
            if tie[spare["group"]] is None:
                fail(f"tie cell {spare['instance']} drives no net")

    # candidates must be as the base left them: inputs on the tie net, outputs free
    spare_pins = collections.defaultdict(dict)
    for (inst, pin), net in pin_net.items():
        if inst.startswith("spare_"):
            spare_pins[inst][pin] = net
    for spare in candidates:
        for pin, net in spare_pins[spare["instance"]].items():
            if pin in OUTPUT_PINS or net != tie[spare["group"]]:
                fail(f"spare {spare['instance']} pin {pin} is on {net}, not free")

    # port bindings
    flops = sorted({p["instance"] for p in ports if p["kind"] == "flop"})
    bound = {}
    loads = {}
    flop_pins = collections.defaultdict(dict)
    for port in ports:
        kind, inst, pin = port["kind"], port["instance"], port["pin"]
        if kind == "net":
            net = pin_net.get((inst, pin))
            if net is None:
                fail(f"{inst}/{pin} has no net")
            bound[port["port"]] = net
        elif kind == "load":
            loads[port["port"]] = (inst, pin)
        elif kind == "flop":
            flop_pins[inst][pin] = port["port"]
        elif kind == "tree":
            bound[port["port"]] = ("tree", pin_net.get((inst, pin)))
        else:
            fail(f"port kind {kind} unknown")

    # a reset tree net of the port's polarity, the nearest to the ring node
    for port, value in list(bound.items()):
        if not isinstance(value, tuple):
            continue
        start = value[1]
        found = []
        frontier = [(start, 0)]
        seen = set()
        while frontier:
            net, inversions = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            if inversions % 2 == 0:
                found.append(net)
            for inst, pin in nets[net]:
                if pin in OUTPUT_PINS or inst not in components:
                    continue
                master = components[inst][0]
                if PASS_MASTERS.match(master) or INVERT_MASTERS.match(master):
                    out = pin_net.get((inst, "Y"))
                    if out:
                        frontier.append((out, inversions + (1 if INVERT_MASTERS.match(master) else 0)))
        def reach(net):
            return min(distance(place(inst), centre) for inst, pin in nets[net] if inst in components)
        bound[port] = min(found, key=lambda net: (reach(net), net))

    # patch cells and flops to assign
    items = [(name, master) for master, name, pins in cells]
    flop_master = next(s["master"] for s in spares if s["kind"] == "flop")
    items += [(name, flop_master) for name in flops]
    pool = collections.defaultdict(list)
    for spare in candidates:
        pool[spare["master"]].append(spare["instance"])
    need = collections.Counter(master for name, master in items)
    for master, count in need.items():
        if len(pool[master]) < count:
            fail(f"{count} {master} needed, {len(pool[master])} in the {CANDIDATE_GROUPS} nearest groups")

    # nets of the patch as lists of items and fixed pins
    wires = collections.defaultdict(lambda: {"items": set(), "fixed": []})
    for master, name, pins in cells:
        for pin, wire in pins.items():
            wires[wire]["items"].add(name)
    for wire, info in wires.items():
        port = wire
        if port in bound:
            net = bound[port]
            info["fixed"] = [place(inst) for inst, pin in nets[net] if inst in components]
        elif port in loads:
            info["fixed"] = [place(loads[port][0])]
        for flop, pins in flop_pins.items():
            if port in pins.values():
                info["items"].add(flop)

    # each net's driver, and the wire it drives within the slew limit: a net beyond that reach
    # costs twenty times its excess, so that weak drivers get short nets
    for master, name, pins in cells:
        for pin, wire in pins.items():
            if pin in OUTPUT_PINS:
                wires[wire]["driver"] = master
    for wire, info in wires.items():
        if wire in bound:
            source = driver(bound[wire])
            info["driver"] = components[source[0]][0] if source else ""
        elif "driver" not in info:
            info["driver"] = flop_master
    def reach(master):
        size = re.search(r"x(\d+)", master.split("_")[0])
        strength = int(size.group(1)) if size else 1
        return 1000 * (30 if strength <= 1 else 50 if strength == 2 else 120)

    def cost(assign):
        total = 0
        for info in wires.values():
            points = [place(assign[i]) for i in info["items"]] + info["fixed"]
            xs = [p[0] for p in points]
            ys = [p[1] for p in points]
            length = max(xs) - min(xs) + max(ys) - min(ys)
            total += length + 20 * max(0, length - reach(info["driver"]))
        return total

    # greedy start, then moves and swaps among spares of one master until nothing gains
    assign = {}
    used = set()
    for name, master in items:
        choice = min((s for s in pool[master] if s not in used), key=lambda s: (distance(place(s), centre), s))
        assign[name] = choice
        used.add(choice)
    best = cost(assign)
    improved = True
    while improved:
        improved = False
        for name, master in items:
            for spare in pool[master]:
                if spare == assign[name]:
                    continue
                trial = dict(assign)
                other = next((n for n, s in assign.items() if s == spare), None)
                if other is not None:
                    trial[other] = assign[name]
                trial[name] = spare
                value = cost(trial)
                if value < best:
                    assign, best = trial, value
                    improved = True

    spare_of = {s["instance"]: s for s in spares}
    edits = []
    new_nets = {}

    def net_of(wire):
        if wire in bound:
            return bound[wire]
        if wire not in new_nets:
            new_nets[wire] = "eco_" + re.sub(r"\[(\d+)\]", r"_\1", wire)
        return new_nets[wire]

    # patch cells
    for master, name, pins in cells:
        inst = assign[name]
        for pin, wire in sorted(pins.items()):
            if pin not in OUTPUT_PINS:
                edits.append(("disconnect", inst, pin, tie[spare_of[inst]["group"]]))
            edits.append(("connect", inst, pin, net_of(wire)))

    # loads that move to a patched net
    for port, (inst, pin) in sorted(loads.items()):
        edits.append(("disconnect", inst, pin, pin_net[(inst, pin)]))
        edits.append(("connect", inst, pin, net_of(port)))

    # flops: data, clock leaf, scan
    chain_rows = [dict(row) for row in chains]
    clock_of = {row["cell"]: row["clock"] for row in chain_rows}
    leaves = collections.defaultdict(list)
    for (inst, pin), net in pin_net.items():
        if pin == "CLK" and clock_of.get(inst) == CHAIN_CLOCK:
            leaves[net].append(place(inst))
    ring_chain = [row for row in chain_rows if row["clock"] == CHAIN_CLOCK]
    if not ring_chain or len({row["chain"] for row in ring_chain}) != 1:
        fail(f"the {CHAIN_CLOCK} flops are not one chain")
    chain_name = ring_chain[0]["chain"]
    taken = set()
    flop_rows = []
    for flop in flops:
        inst = assign[flop]
        at = place(inst)
        group_tie = tie[spare_of[inst]["group"]]
        for pin, port in sorted(flop_pins[flop].items()):
            edits.append(("connect" if pin in OUTPUT_PINS else "reconnect", inst, pin, net_of(port)))
        leaf = min(leaves, key=lambda net: (min(distance(at, p) for p in leaves[net]), net))
        edits.append(("reconnect", inst, "CLK", leaf))
        # in front of the nearest chain flop: its scan input and enable pass to the new flop
        follower = min((row for row in ring_chain if row["cell"] not in taken),
                       key=lambda row: (distance(at, place(row["cell"])), row["cell"]))
        taken.add(follower["cell"])
        scan_in = pin_net[(follower["cell"], "SI")]
        scan_enable = pin_net[(follower["cell"], "SE")]
        edits.append(("reconnect", inst, "SI", scan_in))
        edits.append(("reconnect", inst, "SE", scan_enable))
        edits.append(("disconnect", follower["cell"], "SI", scan_in))
        edits.append(("connect", follower["cell"], "SI", net_of(flop_pins[flop]["QN"] if "QN" in flop_pins[flop] else flop + "_qn")))
        flop_rows.append((flop, inst, follower["cell"], leaf, group_tie))
        index = next(i for i, row in enumerate(chain_rows) if row["cell"] == follower["cell"])
        chain_rows.insert(index, {"chain": chain_name, "position": "", "cell": inst, "clock": CHAIN_CLOCK})
    position = collections.Counter()
    for row in chain_rows:
        row["position"] = str(position[row["chain"]])
        position[row["chain"]] += 1

    # "reconnect" on a spare flop is a tie disconnect and a connect
    final = []
    for op, inst, pin, net in edits:
        if op == "reconnect":
            final.append(("disconnect", inst, pin, tie[spare_of[inst]["group"]]))
            final.append(("connect", inst, pin, net))
        else:
            final.append((op, inst, pin, net))

    # nets that the edit connects or disconnects
    changed = sorted({net for op, inst, pin, net in final})
    created = sorted(new_nets.values())

    os.makedirs(out_dir, exist_ok=True)
    with open(f"{out_dir}/edits.txt", "w") as handle:
        for op, inst, pin, net in final:
            if op == "connect":
                handle.write(f"connect {inst} {pin} {net}\n")
            elif not any(o == "connect" and i == inst and p == pin for o, i, p, n in final):
                handle.write(f"disconnect {inst} {pin}\n")
    with open(f"{out_dir}/changed_nets.txt", "w") as handle:
        handle.write("\n".join(changed) + "\n")
    used_rows = []
    role = {assign[name]: name for name, master in items}
    for inst in sorted(role, key=lambda i: (int(spare_of[i]["group"]), i)):
        spare = spare_of[inst]
        used_rows.append([inst, spare["kind"], spare["master"], spare["x"], spare["y"], spare["group"], role[inst],
                          f"{distance(place(inst), centre) / 1000:.1f}"])
    with open(f"{out_dir}/used_spares.tsv", "w") as handle:
        handle.write("instance\tkind\tmaster\tx\ty\tgroup\tpatch_cell\tdistance_um\n")
        for row in used_rows:
            handle.write("\t".join(row) + "\n")
    with open(f"{out_dir}/spares.tsv", "w") as handle:
        handle.write("instance\tkind\tmaster\tx\ty\tgroup\n")
        for spare in spares:
            if spare["instance"] not in role:
                handle.write("\t".join(spare[k] for k in ("instance", "kind", "master", "x", "y", "group")) + "\n")
    with open(f"{out_dir}/scan_chains.tsv", "w") as handle:
        handle.write("chain\tposition\tcell\tclock\n")
        for row in chain_rows:
            handle.write("\t".join(row[k] for k in ("chain", "position", "cell", "clock")) + "\n")
    with open(f"{out_dir}/summary.txt", "w") as handle:
        kinds = collections.Counter(spare_of[i]["kind"] for i in role)
        group_count = collections.Counter(spare_of[i]["group"] for i in role)
        handle.write(f"patch: {len(cells)} gates and {len(flops)} flops on spares of {len(group_count)} groups\n")
        handle.write("by kind: " + ", ".join(f"{k} {n}" for k, n in sorted(kinds.items())) + "\n")
        handle.write("by group: " + ", ".join(f"{g} {n}" for g, n in sorted(group_count.items(), key=lambda x: int(x[0]))) + "\n")
        handle.write(f"ring node at {centre[0] / 1000:.1f} {centre[1] / 1000:.1f} um; farthest spare "
                     f"{max(float(r[7]) for r in used_rows):.1f} um\n")
        handle.write(f"nets connected or disconnected: {len(changed)} ({len(created)} new)\n")
        handle.write(f"nets_rerouted bound: {2 * len(changed)}\n")
        length = sum(max(p[0] for p in pts) - min(p[0] for p in pts) + max(p[1] for p in pts) - min(p[1] for p in pts)
                     for pts in ([place(assign[i]) for i in info["items"]] + info["fixed"] for info in wires.values()))
        handle.write(f"patch nets' half-perimeter, existing pins of tapped nets included: {length / 1000:.1f} um\n")
        for flop, inst, follower, leaf, group_tie in flop_rows:
            handle.write(f"{flop}: {inst}, clock {leaf}, scan ahead of {follower}\n")
    print(open(f"{out_dir}/summary.txt").read(), end="")


if __name__ == "__main__":
    main()
