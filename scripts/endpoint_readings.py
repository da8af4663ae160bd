#!/usr/bin/env python3
"""usage: endpoint_readings.py FOLDER COUPLED_SPEF NEAR_PS"""
import collections
import csv
import os
import sys

READINGS = {"setup": "doubled", "hold": "uncoupled"}
VIEWS = ("flat", "abstract", "lane")


def fail(words):
    print(f"FAIL {words}")
    sys.exit(1)


def table(path):
    try:
        with open(path) as channel:
            return list(csv.DictReader(channel, delimiter="\t"))
    except OSError as error:
        fail(f"{path} cannot be read: {error.strerror}")


def sessions(folder):
    found = {}
    for name in sorted(os.listdir(folder)):
        parts = name.split("_")
        if len(parts) == 3 and parts[0] in READINGS.values() and os.path.isdir(os.path.join(folder, name)):
            found[tuple(parts)] = os.path.join(folder, name)
    if not found:
        fail(f"{folder} holds no reading")
    return found


def net_capacitance(spef, names):
    """ground and coupling of each named net of the extraction, in fF, with its largest aggressors"""
    wanted = set(names)
    ids = {}
    result = {}
    scale = None
    current = None
    in_nets = False
    with open(spef) as channel:
        for line in channel:
            words = line.split()
            if not words:
                continue
            if not in_nets:
                if words[0] == "*C_UNIT":
                    scale = float(words[1]) * {"FF": 1.0, "PF": 1e3}[words[2].upper()]
                elif len(words) == 2 and words[0][1:].isdigit():
                    ids[words[0]] = words[1].replace("\\", "")
            if words[0] == "*D_NET":
                in_nets = True
                name = ids.get(words[1], words[1].replace("\\", ""))
                current = None
                if name in wanted:
                    current = {"ground": 0.0, "coupling": 0.0, "aggressors": collections.Counter(),
                               "key": words[1], "own": set()}
                    result[name] = current
                    part = None
                continue
            if current is None:
                continue
            if words[0] == "*END":
                current = None
            elif words[0] in ("*CONN", "*CAP", "*RES"):
                part = words[0]
            elif part == "*CONN" and words[0] in ("*I", "*P"):
                current["own"].add(words[1])
            elif part == "*CAP" and len(words) == 3:
                current["ground"] += float(words[2]) * scale
            elif part == "*CAP" and len(words) == 4:
                mine = [node in current["own"] or node.split(":")[0] == current["key"] for node in words[1:3]]
                other = words[2] if mine[0] and not mine[1] else words[1]
                current["coupling"] += float(words[3]) * scale
                current["aggressors"][other.split(":")[0]] += float(words[3]) * scale
    for entry in result.values():
        entry["aggressors"] = [(ids.get(key, key), value) for key, value in entry["aggressors"].most_common(3)]
    return result


def main():
    if len(sys.argv) != 4:
        fail(__doc__.strip())
    folder, spef, near = sys.argv[1], sys.argv[2], float(sys.argv[3])
    found = sessions(folder)

    # reference pins of the port budgets
    print("Reference pins of clk_core's port budgets (latency midway between early and late)")
    for (reading, mode, view), path in sorted(found.items()):
        for row in table(os.path.join(path, "reference.tsv")):
            if row["clock"] == "clk_core":
                print(f"  {reading:9} {mode:4} {view:8} {row['reference_pin']}  {row['latency_ps']} ps, "
                      f"mean {row['mean_ps']} ps over {row['registers']} registers")
    print()

    # named endpoints, both readings
    readings = collections.defaultdict(dict)
    for (reading, mode, view), path in found.items():
        for row in table(os.path.join(path, "endpoints.tsv")):
            if READINGS[row["check"]] == reading:
                readings[(row["endpoint"], mode, row["check"])][view] = row
    if readings:
        print("Named endpoints: slack, capture latency and launch latency in ps (setup doubled at slow, hold uncoupled at fast)")
        print(f"  {'endpoint':52} {'mode':4} {'check':5} {'view':8} {'slack':>8} {'capture':>8} {'launch':>8}  startpoint")
        for (endpoint, mode, check), views in sorted(readings.items()):
            for view in VIEWS:
                if view in views:
                    row = views[view]
                    print(f"  {endpoint:52} {mode:4} {check:5} {view:8} {row['slack_ps']:>8} "
                          f"{row['capture_latency_ps']:>8} {row['launch_latency_ps']:>8}  {row['startpoint']}")
        print()

    # worst paths through named nets
    through = []
    for (reading, mode, view), path in sorted(found.items()):
        name = os.path.join(path, "through.tsv")
        for row in table(name) if os.path.exists(name) else []:
            if READINGS[row["check"]] == reading:
                through.append((row["net"], mode, row["check"], view, row))
    if through:
        print("Worst paths through named nets, slack in ps")
        for net, mode, check, view, row in sorted(through):
            print(f"  {net:20} {mode:4} {check:5} {view:8} {row['slack_ps']:>8}  {row['startpoint']} to {row['endpoint']}")
        print()

    # every endpoint near zero in any reading
    slacks = collections.defaultdict(dict)
    for (reading, mode, view), path in found.items():
        for row in table(os.path.join(path, "near.tsv")):
            if READINGS[row["check"]] == reading:
                slacks[(row["endpoint"], mode, row["check"])][view] = float(row["slack_ps"])
    close = sorted((min(views.values()), key) for key, views in slacks.items() if min(views.values()) < near)
    print(f"Endpoints under {near:g} ps in any reading (the lists go to 50 ps; '>50' is beyond them)")
    print(f"  {'endpoint':60} {'mode':4} {'check':5} {'flat':>7} {'views':>7} {'lane':>7}")
    for _, (endpoint, mode, check) in close:
        views = slacks[(endpoint, mode, check)]
        cells = [f"{views[view]:.1f}" if view in views else ">50" for view in VIEWS]
        print(f"  {endpoint:60} {mode:4} {check:5} {cells[0]:>7} {cells[1]:>7} {cells[2]:>7}")
    print()

    # coupling of the named paths' nets
    nets = collections.OrderedDict()
    for (reading, mode, view), path in sorted(found.items()):
        if view != "flat" or mode != "func":
            continue
        for row in table(os.path.join(path, "path_nets.tsv")):
            if READINGS[row["check"]] == reading:
                nets.setdefault(row["net"], set()).add(f"{row['part']}")
    if nets:
        capacitance = net_capacitance(spef, list(nets))
        print("Nets of the named paths in the coupled extraction (fF)")
        print(f"  {'net':32} {'part':13} {'ground':>8} {'coupling':>8} {'share':>6}  largest aggressors")
        for net, parts in nets.items():
            entry = capacitance.get(net)
            if entry is None:
                print(f"  {net:32} {'/'.join(sorted(parts)):13} not in the top's extraction")
                continue
            total = entry["ground"] + entry["coupling"]
            aggressors = ", ".join(f"{name} {value:.2f}" for name, value in entry["aggressors"])
            print(f"  {net:32} {'/'.join(sorted(parts)):13} {entry['ground']:8.2f} {entry['coupling']:8.2f} "
                  f"{entry['coupling'] / total if total else 0:6.3f}  {aggressors}")


if __name__ == "__main__":
    main()
