#!/usr/bin/env python3
"""Fan-in cones that a functional ECO copies into the routed top.

Compares the synthesized netlists before and after an RTL change, endpoint by
endpoint (register and macro inputs, output ports), and writes the cones of the
endpoints whose logic changed or that are new, as found in the new netlist.

usage: eco_cones.py OLD.v NEW.v PLAN.json SUMMARY.txt LIBERTY...
"""

import gzip
import hashlib
import json
import os
import random
import re
import subprocess
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL|ICG)")
SYMMETRIC = re.compile(r"^(AND\d|OR\d|NAND\d|NOR\d|XOR2|XNOR2|MAJ)$")
CELL_NAME = re.compile(r"^(.+?)x(p?\d+(p\d+)?f?)_ASAP7_75t_[A-Z]+$")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def output_pins(paths):
    outputs = {}
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as source:
            cell = None
            pin = None
            for line in source:
                found = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    outputs.setdefault(cell, set())
                    continue
                found = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if found and cell and pin and found.group(1) == "output":
                    outputs[cell].add(pin)
                found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if found and cell and pin:
                    functions.setdefault(cell, {})[pin] = found.group(1)
    return outputs, functions


def python_function(text):
    if re.search(r"[^A-Za-z0-9_!*+() ]", text):
        fail(f"unread Liberty function: {text}")
    return text.replace("!", "~").replace("*", "&").replace("+", "|")


def name_token(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].split()[0]
    return text


def read_netlist(path):
    with open(path) as source:
        text = source.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    body = text[text.index(");") + 2:text.rindex("endmodule")]
    ports = {}
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split()
        if words[0] in ("input", "output", "inout"):
            found = re.match(r"(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\S+)$", statement)
            if not found:
                fail(f"unparsed port declaration: {statement[:80]}")
            direction, _, high, low, name = found.groups()
            if high is None:
                ports[name] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            continue
        if words[0] == "wire":
            continue
        if words[0] == "assign":
            fail(f"unexpected assignment: {statement[:80]}")
        found = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, flags=re.S)
        if not found:
            fail(f"unparsed statement: {statement[:80]}")
        cell, name, connections = found.groups()
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", connections):
            if value.startswith("{"):
                nets = [name_token(n) for n in value[1:-1].split(",")]
                for bit, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{bit}]"] = net
            elif value.strip():
                pins[pin] = name_token(value)
        if len(re.findall(r"\.\w+\s*\(", connections)) != len(re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", connections)):
            fail(f"unparsed connection list of {name}")
        instances[name_token(name)] = (cell, pins)
    return ports, instances


TRUTH_ROWS = {}


def truth_rows(cell, pin, inputs, function):
    key = (cell, pin, inputs)
    if key not in TRUTH_ROWS:
        code = compile(python_function(function), "liberty", "eval")
        rows = []
        for bits in range(1 << len(inputs)):
            scope = {p: -((bits >> k) & 1) for k, p in enumerate(inputs)}
            if eval(code, {}, scope) & 1:
                rows.append("".join(str((bits >> k) & 1) for k in range(len(inputs))) + " 1")
        TRUTH_ROWS[key] = rows
    return TRUTH_ROWS[key]


class Netlist:
    def __init__(self, path, outputs):
        self.ports, self.instances = read_netlist(path)
        self.driver = {}
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port, None)
        for name, (cell, pins) in self.instances.items():
            if cell not in outputs:
                fail(f"no Liberty view of {cell} ({name})")
            for pin, net in pins.items():
                if pin.split("[")[0] in outputs[cell]:
                    if net in self.driver:
                        fail(f"net {net} has two drivers: {self.driver[net]} and {name}/{pin}")
                    self.driver[net] = ("cell", name, pin)
        self.outputs = outputs
        self.signatures = {}

    def boundary(self, name):
        cell = self.instances[name][0]
        return not cell.endswith(tuple(f"_ASAP7_75t_{vt}" for vt in ("R", "L", "SL"))) or bool(SEQUENTIAL.match(cell))

    def family(self, cell):
        found = CELL_NAME.match(cell)
        return found.group(1) if found else cell

    def signature(self, net):
        if net in self.signatures:
            return self.signatures[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.signatures:
                stack.pop()
                continue
            if re.match(r"^\d+'b[01xz]$", current):
                self.signatures[current] = f"const:{current}"
                stack.pop()
                continue
            if current not in self.driver:
                fail(f"net {current} has no driver")
            kind, name, pin = self.driver[current]
            if kind == "port":
                self.signatures[current] = f"port:{name}"
                stack.pop()
                continue
            if self.boundary(name):
                self.signatures[current] = f"cell:{name}/{pin}"
                stack.pop()
                continue
            cell, pins = self.instances[name]
            inputs = [(p, n) for p, n in pins.items() if p.split("[")[0] not in self.outputs[cell]]
            missing = [n for _, n in inputs if n not in self.signatures]
            if missing:
                stack.extend(missing)
                continue
            family = self.family(cell)
            if family in ("BUF", "HB1", "HB2", "HB3", "HB4"):
                self.signatures[current] = self.signatures[inputs[0][1]]
            else:
                parts = [(p, self.signatures[n]) for p, n in inputs]
                if SYMMETRIC.match(family):
                    parts = sorted(s for _, s in parts)
                else:
                    parts = sorted(f"{p}={s}" for p, s in parts)
                text = f"{family}.{pin}(" + ",".join(parts) + ")"
                self.signatures[current] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.signatures[net]

    def simulate(self, nets, width, functions):
        mask = (1 << width) - 1
        values = {}

        def source(signature):
            if signature == "const:1'b1":
                return mask
            if signature.startswith("const:"):
                return 0
            seed = int(hashlib.sha256(signature.encode()).hexdigest(), 16)
            return random.Random(seed).getrandbits(width)

        stack = list(nets)
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if re.match(r"^\d+'b[01xz]$", current):
                values[current] = mask if current.endswith("1") else 0
                stack.pop()
                continue
            kind, name, pin = self.driver[current]
            if kind == "port" or self.boundary(name):
                values[current] = source(self.signature(current))
                stack.pop()
                continue
            cell, pins = self.instances[name]
            inputs = {p: n for p, n in pins.items() if p.split("[")[0] not in self.outputs[cell]}
            missing = [n for n in inputs.values() if n not in values]
            if missing:
                stack.extend(missing)
                continue
            if cell not in functions or pin not in functions[cell]:
                fail(f"no Liberty function for {cell}/{pin}")
            scope = {p: values[n] for p, n in inputs.items()}
            values[current] = eval(python_function(functions[cell][pin]), {}, scope) & mask
            stack.pop()
        return values

    def write_blif(self, path, endpoints, functions, inputs):
        """The cones of the given endpoints as one combinational network, with the
        boundary named by its signature so that two netlists pair up by name."""
        def safe(text):
            return "n_" + hashlib.sha1(text.encode()).hexdigest()[:20]

        lines = [".model cones", ".inputs " + " ".join(safe(i) for i in inputs),
                 ".outputs " + " ".join(safe("out:" + e) for e, _ in endpoints)]
        names = {}
        cells = set()
        for _, net in endpoints:
            self.cone(net, cells)

        def net_name(net):
            if re.match(r"^\d+'b[01xz]$", net):
                return "const1" if net.endswith("1") else "const0"
            kind, name, _ = self.driver[net]
            if kind == "port" or self.boundary(name):
                return safe(self.signature(net))
            return "w_" + hashlib.sha1(net.encode()).hexdigest()[:20]

        lines += [".names const1", "1", ".names const0"]
        for name in sorted(cells):
            cell, pins = self.instances[name]
            pin_inputs = sorted(p for p in pins if p.split("[")[0] not in self.outputs[cell])
            for pin, net in pins.items():
                if pin.split("[")[0] not in self.outputs[cell]:
                    continue
                rows = truth_rows(cell, pin, tuple(pin_inputs), functions[cell][pin])
                lines.append(".names " + " ".join(net_name(pins[p]) for p in pin_inputs) + " " + net_name(net))
                lines += rows if pin_inputs else (["1"] if rows else [])
        for endpoint, net in endpoints:
            lines += [f".names {net_name(net)} {safe('out:' + endpoint)}", "1 1"]
        lines.append(".end")
        with open(path, "w") as out:
            out.write("\n".join(lines) + "\n")

    def boundary_signatures(self, endpoints):
        cells = set()
        for _, net in endpoints:
            self.cone(net, cells)
        found = set()
        for _, net in endpoints:
            if net in self.driver and (self.driver[net][0] == "port" or self.boundary(self.driver[net][1])):
                found.add(self.signature(net))
        for name in cells:
            cell, pins = self.instances[name]
            for pin, net in pins.items():
                if pin.split("[")[0] in self.outputs[cell] or re.match(r"^\d+'b", net):
                    continue
                kind, driver, _ = self.driver[net]
                if kind == "port" or self.boundary(driver):
                    found.add(self.signature(net))
        return found

    def endpoints(self):
        found = {}
        for name, (cell, pins) in self.instances.items():
            if not self.boundary(name):
                continue
            for pin, net in pins.items():
                if pin.split("[")[0] in self.outputs[cell] or pin in ("CLK", "GCLK") or net in ("clk_core", "clk_ring"):
                    continue
                found[f"{name}/{pin}"] = net
        for port, direction in self.ports.items():
            if direction == "output":
                found[f"port:{port}"] = port
        return found

    def cone(self, net, cells):
        stack = [net]
        while stack:
            current = stack.pop()
            if current not in self.driver:
                continue
            kind, name, _ = self.driver[current]
            if kind == "port" or self.boundary(name) or name in cells:
                continue
            cells.add(name)
            cell, pins = self.instances[name]
            stack.extend(n for p, n in pins.items() if p.split("[")[0] not in self.outputs[cell])


def main():
    if len(sys.argv) < 6:
        fail("usage: eco_cones.py OLD.v NEW.v PLAN.json SUMMARY.txt LIBERTY...")
    old_path, new_path, plan_path, summary_path = sys.argv[1:5]
    outputs, functions = output_pins(sys.argv[5:])
    old = Netlist(old_path, outputs)
    new = Netlist(new_path, outputs)

    old_endpoints = old.endpoints()
    new_endpoints = new.endpoints()
    removed = sorted(set(old_endpoints) - set(new_endpoints))
    # endpoints whose cone differs in structure are simulated on random values at the
    # shared boundary; only those whose values differ count as changed
    candidates = []
    changed = []
    for endpoint, net in sorted(new_endpoints.items()):
        if endpoint not in old_endpoints:
            changed.append((endpoint, net, "new"))
        elif new.signature(net) != old.signature(old_endpoints[endpoint]):
            candidates.append(endpoint)
    width = 4096
    new_values = new.simulate([new_endpoints[e] for e in candidates], width, functions)
    old_values = old.simulate([old_endpoints[e] for e in candidates], width, functions)
    restructured = 0
    for endpoint in candidates:
        if new_values[new_endpoints[endpoint]] != old_values[old_endpoints[endpoint]]:
            changed.append((endpoint, new_endpoints[endpoint], "changed"))
        else:
            restructured += 1

    # the rest are proved equal by a combinational equivalence check of both cones;
    # a set that fails is split until each failing endpoint stands alone
    folder = os.path.dirname(os.path.abspath(plan_path))
    proved = 0

    def prove(group):
        old_cones = [(e, old_endpoints[e]) for e in group]
        new_cones = [(e, new_endpoints[e]) for e in group]
        inputs = sorted(old.boundary_signatures(old_cones) | new.boundary_signatures(new_cones))
        old.write_blif(f"{folder}/cones_old.blif", old_cones, functions, inputs)
        new.write_blif(f"{folder}/cones_new.blif", new_cones, functions, inputs)
        result = subprocess.run(["yosys-abc", "-c", f"cec -T 600 -C 100000 {folder}/cones_old.blif {folder}/cones_new.blif"],
                                capture_output=True, text=True)
        text = result.stdout + result.stderr
        if "Networks are equivalent" in text:
            return True
        if "NOT EQUIVALENT" in text:
            return False
        fail(f"undecided equivalence of {len(group)} endpoints: {text.strip().splitlines()[-1:]}")

    pending = [[e for e in candidates if (e, new_endpoints[e], "changed") not in changed]]
    while pending:
        group = pending.pop()
        if not group:
            continue
        if prove(group):
            proved += len(group)
        elif len(group) == 1:
            changed.append((group[0], new_endpoints[group[0]], "changed"))
        else:
            pending += [group[:len(group) // 2], group[len(group) // 2:]]
    changed.sort()

    new_registers = sorted(n for n in new.instances if n not in old.instances and new.boundary(n))
    removed_registers = sorted(n for n in old.instances if n not in new.instances and old.boundary(n))
    cone_cells = set()
    for _, net, _ in changed:
        new.cone(net, cone_cells)

    # leaves: nets the copied cones read that the database already has
    leaves = {}
    for name in cone_cells:
        cell, pins = new.instances[name]
        for pin, net in pins.items():
            if pin.split("[")[0] in outputs[cell] or re.match(r"^\d+'b", net):
                continue
            kind, driver, driver_pin = new.driver[net]
            if kind == "port":
                leaves[net] = {"kind": "port", "name": driver}
            elif new.boundary(driver):
                leaves[net] = {"kind": "cell", "name": driver, "pin": driver_pin}

    plan = {
        "changed": [{"endpoint": e, "net": n, "why": w} for e, n, w in changed],
        "new_registers": [{"name": n, "cell": new.instances[n][0], "pins": new.instances[n][1]} for n in new_registers],
        "removed_registers": removed_registers,
        "cone": [{"name": n, "cell": new.instances[n][0], "pins": new.instances[n][1]} for n in sorted(cone_cells)],
        "leaves": leaves,
    }
    with open(plan_path, "w") as out:
        json.dump(plan, out, indent=1, sort_keys=True)

    # the same plan for the router's Tcl
    def braced(text):
        if "{" in text or "}" in text or text.endswith("\\"):
            fail(f"name not fit for Tcl: {text}")
        return "{" + text + "}"

    def cells(entries):
        return "\n".join("  {" + " ".join([braced(e["name"]), braced(e["cell"]), "{" + " ".join(
            braced(p) + " " + braced(n) for p, n in sorted(e["pins"].items())) + "}"]) + "}" for e in entries)

    with open(os.path.splitext(plan_path)[0] + ".tcl", "w") as out:
        out.write("# written by scripts/eco_cones.py\n")
        out.write("set eco_new_registers {\n" + cells(plan["new_registers"]) + "\n}\n")
        out.write("set eco_cone {\n" + cells(plan["cone"]) + "\n}\n")
        out.write("set eco_changed {\n" + "\n".join(
            f"  {{{braced(c['endpoint'])} {braced(c['net'])}}}" for c in plan["changed"] if c["why"] == "changed") + "\n}\n")
        out.write("set eco_leaves {\n" + "\n".join(
            f"  {{{braced(net)} {leaf['kind']} {braced(leaf['name'])} {braced(leaf.get('pin', ''))}}}"
            for net, leaf in sorted(leaves.items())) + "\n}\n")

    families = {}
    for name in cone_cells:
        family = new.family(new.instances[name][0])
        families[family] = families.get(family, 0) + 1
    with open(summary_path, "w") as out:
        out.write(f"old netlist: {len(old.instances)} cells; new netlist: {len(new.instances)} cells\n")
        out.write(f"restructured endpoints, equal on {width} random patterns: {restructured}, proved equal: {proved}\n")
        out.write(f"changed endpoints: {sum(1 for c in changed if c[2] == 'changed')}\n")
        out.write(f"new endpoints: {sum(1 for c in changed if c[2] == 'new')}\n")
        out.write(f"removed endpoints: {len(removed)}\n")
        out.write(f"new registers: {len(new_registers)}\n")
        out.write(f"removed registers: {len(removed_registers)}\n")
        out.write(f"cone cells: {len(cone_cells)}\n")
        out.write(f"cells_added bound: {2 * len(cone_cells)}\n")
        out.write("cone cells by kind: " + " ".join(f"{k} {v}" for k, v in sorted(families.items())) + "\n")
        for endpoint, net, why in changed:
            out.write(f"{why} {endpoint}\n")
        for endpoint in removed:
            out.write(f"removed {endpoint}\n")
    if removed_registers:
        fail(f"{len(removed_registers)} registers of the old netlist are gone: {removed_registers[:5]}")
    if not changed:
        fail("no endpoint changed")
    print(open(summary_path).read().split("cone cells by kind")[0], end="")


if __name__ == "__main__":
    main()
