#!/usr/bin/env python3
"""usage: eco_def_compare.py START.def ECO.def CHANGED_NETS.tsv

A metal-only ECO against its start layout, from the two DEF files: no cell
added, removed, resized or moved, and only the changed nets (first column of
the edit's list) with other pins or wiring. Every other part of the DEF must
be equal. Exit 1 on any other difference."""

import re
import sys


def sections(path):
    """The DEF's statements outside COMPONENTS and NETS, and the entries of those two by name."""
    with open(path) as handle:
        text = handle.read()
    parts = {}
    rest = []
    for match in re.finditer(r"^(COMPONENTS|NETS) \d+ ;\n(.*?)^END \1\n", text, re.M | re.S):
        entries = {}
        for entry in re.split(r"^    - ", match.group(2), flags=re.M)[1:]:
            name = entry.split(None, 1)[0]
            if name in entries:
                sys.exit(f"FAIL {path}: {match.group(1)} holds {name} twice")
            entries[name] = entry
        parts[match.group(1)] = entries
    for kind in ("COMPONENTS", "NETS"):
        if kind not in parts:
            sys.exit(f"FAIL {path} has no {kind} section")
    rest = re.sub(r"^(COMPONENTS|NETS) \d+ ;\n.*?^END \1\n", "", text, flags=re.M | re.S)
    return parts["COMPONENTS"], parts["NETS"], rest


def placement(entry):
    match = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
    return match.groups() if match else None


def net_parts(entry):
    """A net's pins and its wiring (everything from the first '+')."""
    head, _, tail = entry.partition("\n      + ")
    return " ".join(head.split()), " ".join(tail.split())


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    start_path, eco_path, changed_path = sys.argv[1:]
    with open(changed_path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("net\t"):
        sys.exit(f"FAIL {changed_path} is no list of changed nets")
    changed = {line.split("\t")[0] for line in lines[1:] if line}
    if not changed:
        sys.exit(f"FAIL {changed_path} lists no net")

    start_cells, start_nets, start_rest = sections(start_path)
    eco_cells, eco_nets, eco_rest = sections(eco_path)
    faults = []

    # cells
    added = sorted(set(eco_cells) - set(start_cells))
    removed = sorted(set(start_cells) - set(eco_cells))
    resized = []
    moved = []
    for name in set(start_cells) & set(eco_cells):
        if start_cells[name].split()[1] != eco_cells[name].split()[1]:
            resized.append(name)
        if placement(start_cells[name]) != placement(eco_cells[name]):
            moved.append(name)
    print(f"cells: {len(start_cells)} in the start layout, {len(added)} added, {len(removed)} removed, "
          f"{len(sorted(resized))} resized, {len(moved)} moved or otherwise placed")
    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        if names:
            faults.append(f"{len(names)} cells {label}: {', '.join(sorted(names)[:10])}")

    # nets
    pins_changed = []
    wiring_changed = []
    for name in sorted(set(start_nets) | set(eco_nets)):
        start = net_parts(start_nets[name]) if name in start_nets else None
        eco = net_parts(eco_nets[name]) if name in eco_nets else None
        if start == eco:
            continue
        if start is None or eco is None or start[0] != eco[0]:
            pins_changed.append(name)
        if start is None or eco is None or start[1] != eco[1]:
            wiring_changed.append(name)
    other = sorted((set(pins_changed) | set(wiring_changed)) - changed)
    print(f"nets: {len(start_nets)} in the start layout, {len(pins_changed)} with other pins, "
          f"{len(wiring_changed)} with other wiring, {len(other)} of them outside the {len(changed)} changed nets")
    for name in sorted(set(pins_changed) | set(wiring_changed)):
        kind = "pins and wiring" if name in pins_changed and name in wiring_changed else \
            "pins" if name in pins_changed else "wiring"
        print(f"  {name}: {kind}{'' if name in changed else ', not a changed net'}")
    if other:
        faults.append(f"{len(other)} nets outside the changed list differ: {', '.join(other[:10])}")

    # everything else: pins, rows, tracks, vias, blockages, supply nets
    if start_rest != eco_rest:
        start_lines = start_rest.splitlines()
        eco_lines = eco_rest.splitlines()
        first = next((i for i, (a, b) in enumerate(zip(start_lines, eco_lines)) if a != b),
                     min(len(start_lines), len(eco_lines)))
        faults.append(f"the DEF outside COMPONENTS and NETS differs, first at its line {first + 1}: "
                      f"{start_lines[first] if first < len(start_lines) else 'end'} | "
                      f"{eco_lines[first] if first < len(eco_lines) else 'end'}")
    else:
        print("pins, supply nets, vias, rows, tracks and blockages: equal")

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        sys.exit(1)
    print("PASS only the changed nets differ")


if __name__ == "__main__":
    main()
