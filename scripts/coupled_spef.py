#!/usr/bin/env python3
"""usage: coupled_spef.py SPEF FACTOR OUTPUT [FACTOR OUTPUT ...]"""
import os
import sys


def fail(words):
    print(f"FAIL {words}", file=sys.stderr)
    sys.exit(1)


def main():
    if len(sys.argv) < 4 or len(sys.argv) % 2:
        fail(__doc__.strip())
    source = sys.argv[1]
    copies = []
    for factor, path in zip(sys.argv[2::2], sys.argv[3::2]):
        try:
            copies.append((float(factor), path))
        except ValueError:
            fail(f"{factor} is not a factor")
    try:
        reader = open(source)
    except OSError as error:
        fail(f"{source} cannot be read: {error.strerror}")
    writers = [open(path + ".partial", "w") for _, path in copies]

    # Each coupling stands in the sections of both of its nets, so every copy turns it into a
    # capacitance to ground on its own net's node, times the factor. A factor of 0 drops it.
    section = []
    net = None
    own = set()
    part = None
    nets = 0
    ground = 0.0
    coupling = 0.0
    couplings = 0
    number = 0
    femtofarads = None

    def flush():
        for (factor, _), writer in zip(copies, writers):
            for kind, fields, line in section:
                if kind == "net":
                    total = fields["ground"] + factor * fields["coupling"]
                    writer.write(f"*D_NET {fields['name']} {total:.6g}\n")
                elif kind == "coupling":
                    index, node, value = fields
                    if factor:
                        writer.write(f"{index} {node} {factor * value:.6g}\n")
                else:
                    writer.write(line)

    for line in reader:
        number += 1
        words = line.split()
        if line.startswith("*D_NET"):
            if net is not None or len(words) != 3:
                fail(f"{source} line {number} cannot be parsed: {line.strip()}")
            net = {"name": words[1], "ground": 0.0, "coupling": 0.0}
            section = [("net", net, line)]
            own = set()
            part = None
            nets += 1
            continue
        if net is None:
            if words[:1] == ["*C_UNIT"]:
                units = {"FF": 1.0, "PF": 1e3}
                if len(words) != 3 or words[2].upper() not in units:
                    fail(f"{source} line {number}: unknown capacitance unit {line.strip()}")
                femtofarads = float(words[1]) * units[words[2].upper()]
            for writer in writers:
                writer.write(line)
            continue
        if words and words[0] in ("*CONN", "*CAP", "*RES"):
            part = words[0]
        elif words and words[0] == "*END":
            section.append(("line", None, line))
            flush()
            ground += net["ground"]
            coupling += net["coupling"]
            net = None
            continue
        elif part == "*CONN" and len(words) >= 3 and words[0] in ("*I", "*P"):
            own.add(words[1])
        elif part == "*CAP" and len(words) == 3:
            net["ground"] += float(words[2])
        elif part == "*CAP" and len(words) == 4:
            index, first, second, value = words[0], words[1], words[2], float(words[3])
            mine = [node in own or node.split(":")[0] == net["name"] for node in (first, second)]
            if mine == [True, False]:
                node = first
            elif mine == [False, True]:
                node = second
            else:
                fail(f"{source} line {number}: no single node of {net['name']} in {line.strip()}")
            net["coupling"] += value
            couplings += 1
            section.append(("coupling", (index, node, value), line))
            continue
        elif words and not (part in ("*CONN", "*RES") or words[0].startswith("*")):
            fail(f"{source} line {number} cannot be parsed: {line.strip()}")
        section.append(("line", None, line))

    if net is not None:
        fail(f"{source} ends inside the net {net['name']}")
    if femtofarads is None:
        fail(f"{source} gives no capacitance unit")
    if nets == 0:
        fail(f"{source} holds no net")
    if couplings == 0:
        fail(f"{source} holds no coupling, so it is not a coupled extraction")
    for writer in writers:
        writer.close()
    for _, path in copies:
        os.replace(path + ".partial", path)
    print(f"{source}: {nets} nets, ground {ground * femtofarads:.1f} fF, coupling {coupling * femtofarads:.1f} fF "
          f"in {couplings} parts, written with factors {', '.join(f'{f:g}' for f, _ in copies)}")


if __name__ == "__main__":
    main()
